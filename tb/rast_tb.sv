// Self-checking top-level testbench, one run per +test=<run>, most of them from tests/cases

`timescale 1ns/1ps

// Filled in by the probes of tb/top_gate_probe.sv where they are bound into
// the design. The heartbeat tells the testbench whether they are.
package top_gate_probe_pkg;

    bit armed;
    longint unsigned heartbeat;
    longint unsigned core_edges;
    logic enable_now;
    logic open_now;
    int unsigned errors;
    string first_error;

    // Snapshot probe
    int unsigned served_snapshot;
    realtime served_hold_at;
    realtime served_load_at;
    realtime bist_end_at;

    function automatic void probe_error(string text);
        if (errors == 0)
            first_error = text;
        if (errors < 10)
            $display("ERROR top gate probe: %s", text);
        errors++;
    endfunction

endpackage

module rast_tb;

    import lane_pkg::*;
    import sram_fault_pkg::*;

    // Register map
    localparam logic [11:0] REG_ID            = 12'h000;
    localparam logic [11:0] REG_CTRL          = 12'h004;
    localparam logic [11:0] REG_STATUS        = 12'h008;
    localparam logic [11:0] REG_ERROR         = 12'h00C;
    localparam logic [11:0] REG_DROP_OVERSIZE = 12'h010;
    localparam logic [11:0] REG_DROP_DIE      = 12'h014;
    localparam logic [11:0] REG_DROP_ORPHAN   = 12'h018;
    localparam logic [11:0] REG_CULLED        = 12'h01C;
    localparam logic [11:0] REG_TRIANGLES     = 12'h020;
    localparam logic [11:0] REG_FAIL_SRAM     = 12'h024;
    localparam logic [11:0] REG_BLOCKS        = 12'h100;
    localparam logic [11:0] REG_ACTIVE        = 12'h104;
    localparam logic [11:0] REG_STALL         = 12'h108;
    localparam logic [11:0] REG_TABLE         = 12'h200;

    localparam logic [31:0] ID_VALUE = 32'h5241_0002;

    localparam logic [31:0] CTRL_COMMIT     = 32'h1;
    localparam logic [31:0] CTRL_BIST_START = 32'h2;
    localparam logic [31:0] CTRL_CLEAR      = 32'h4;

    localparam int STATUS_COMMIT_PENDING = 0;
    localparam int STATUS_CLEAR_PENDING  = 1;
    localparam int STATUS_BIST_RUNNING   = 2;
    localparam int STATUS_BIST_DONE      = 3;
    localparam int STATUS_BIST_FAIL      = 4;
    localparam int STATUS_BIST_REFUSED   = 5;
    localparam int STATUS_CORE_IDLE      = 6;
    localparam int STATUS_TABLE_VALID    = 7;

    // Case file limits
    localparam int MAX_PHASES = 4;
    localparam int MAX_BEATS = 65536;
    localparam int PHASE_TILES = 64;
    localparam int TILE_LINES = 65;
    localparam int META_WORDS = 24;

    localparam int META_BEATS = 0;
    localparam int META_TILES = 1;
    localparam int META_BLOCKS = 9;
    localparam int META_COUNTS = 17;
    localparam int META_ERROR = 22;
    localparam int META_COMMIT = 23;

    localparam logic [31:0] FILL32 = 32'hA5C3_0F96;
    localparam logic [63:0] FILL64 = 64'hA5C3_0F96_5A3C_F069;

    // Wait limits, in cycles of the clock named
    localparam int APB_WAIT_LIMIT = 2000;
    localparam int POLL_LIMIT = 400;
    localparam int STALL_LIMIT = 60000;
    // The errors run reads core registers in a loop while the counters
    // change, and each such read waits for a refresh, so it takes about
    // 590,000 cycles.
    localparam real WATCHDOG_CYCLES = 1.0e6;

    // Oldest core state that a register read can show: 16 pclk cycles of
    // refresh and the access itself
    localparam real SNAPSHOT_AGE_NS = 170.0;

    // Clocks
    real period_ns = 0.888;
    logic clk = 1'b0;
    logic pclk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #2.5;
        forever #5.0 pclk = ~pclk;
    end

    // Design
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic        vtx_valid = 1'b0;
    logic        vtx_ready;
    logic [63:0] vtx_data = '0;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [7:0]  ser_p;
    logic [7:0]  ser_n;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [17:0] scan_in = '0;
    logic [17:0] scan_out;

    rast_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .vtx_valid   (vtx_valid),
        .vtx_ready   (vtx_ready),
        .vtx_data    (vtx_data),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (apb_pwrite),
        .apb_pwdata  (apb_pwdata),
        .apb_prdata  (apb_prdata),
        .apb_pready  (apb_pready),
        .apb_pslverr (apb_pslverr),
        .ser_p       (ser_p),
        .ser_n       (ser_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

    // Results
    string test = "";
    int unsigned failures = 0;
    string first_failure = "";
    bit finished = 1'b0;
    int unsigned compared_tiles = 0;
    int unsigned compared_full = 0;

    function automatic void fail(string text);
        if (failures == 0)
            first_failure = text;
        if (failures < 20)
            $display("ERROR %s", text);
        failures++;
    endfunction

    // The verdict is printed by one process, so that a call here stays small
    // where tasks are inlined.
    event never;

    task automatic finish_run();
        finished = 1'b1;
        @(never);
    endtask

    initial begin
        wait (finished);
        $display("%0d tiles compared, %0d of them with coverage", compared_tiles, compared_full);
        if (failures == 0 && error_count != 0)
            first_failure = first_error;
        if (failures == 0 && error_count == 0 && top_gate_probe_pkg::errors != 0)
            first_failure = {"top gate probe: ", top_gate_probe_pkg::first_error};
        if (failures == 0 && error_count == 0 && top_gate_probe_pkg::errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d bench errors, %0d lane errors, %0d probe errors", failures, error_count,
                     top_gate_probe_pkg::errors);
            $display("BENCH FAIL %s: %s", test, first_failure);
        end
        $finish;
    end

    // Case data, loaded for all phases before the first reset ends
    int unsigned phase_count = 0;
    logic [31:0] meta [MAX_PHASES][META_WORDS];
    logic [63:0] beats [MAX_PHASES][MAX_BEATS];
    logic [31:0] die_values [MAX_PHASES][32];
    logic [63:0] expected [MAX_PHASES][LANES][PHASE_TILES * TILE_LINES];

    logic [31:0] meta_file [0:META_WORDS - 1];
    logic [63:0] beat_file [0:MAX_BEATS - 1];
    logic [31:0] die_file [0:31];
    logic [63:0] tile_file [0:PHASE_TILES * TILE_LINES - 1];

    task automatic load_phase(int phase);
        string folder;
        int unsigned count;
        int unsigned tiles;

        folder = $sformatf("tests/cases/%s/phase%0d", test, phase);

        // meta.hex
        foreach (meta_file[i])
            meta_file[i] = FILL32;
        $readmemh({folder, "/meta.hex"}, meta_file);
        if (meta_file[META_WORDS - 1] === FILL32 || $isunknown(meta_file[META_WORDS - 1])) begin
            fail($sformatf("%s/meta.hex is missing or short", folder));
            finish_run();
        end
        foreach (meta_file[i])
            meta[phase][i] = meta_file[i];

        // vtx.hex
        count = meta_file[META_BEATS];
        if (count == 0 || count > MAX_BEATS) begin
            fail($sformatf("%s: %0d vertex beats", folder, count));
            finish_run();
        end
        beat_file[count - 1] = FILL64;
        $readmemh({folder, "/vtx.hex"}, beat_file);
        if (beat_file[count - 1] === FILL64 || $isunknown(beat_file[count - 1])) begin
            fail($sformatf("%s/vtx.hex holds fewer than %0d beats", folder, count));
            finish_run();
        end
        for (int i = 0; i < count; i++)
            beats[phase][i] = beat_file[i];

        // die.hex
        die_file[31] = FILL32;
        $readmemh({folder, "/die.hex"}, die_file);
        if (die_file[31] === FILL32 || $isunknown(die_file[31])) begin
            fail($sformatf("%s/die.hex is missing or short", folder));
            finish_run();
        end
        foreach (die_file[i])
            die_values[phase][i] = die_file[i];

        // tiles_p<p>.hex
        for (int lane = 0; lane < LANES; lane++) begin
            tiles = meta_file[META_TILES + lane];
            if (tiles > PHASE_TILES) begin
                fail($sformatf("%s: %0d tiles on lane %0d", folder, tiles, lane));
                finish_run();
            end
            if (tiles == 0)
                continue;
            tile_file[tiles * TILE_LINES - 1] = FILL64;
            $readmemh({folder, $sformatf("/tiles_p%0d.hex", lane)}, tile_file);
            if (tile_file[tiles * TILE_LINES - 1] === FILL64 || $isunknown(tile_file[tiles * TILE_LINES - 1])) begin
                fail($sformatf("%s/tiles_p%0d.hex holds fewer than %0d tiles", folder, lane, tiles));
                finish_run();
            end
            for (int i = 0; i < tiles * TILE_LINES; i++)
                expected[phase][lane][i] = tile_file[i];
            for (int t = 0; t < tiles; t++) begin
                if (tile_file[t * TILE_LINES] > 1) begin
                    fail($sformatf("%s/tiles_p%0d.hex: tile %0d has flags %h", folder, lane, t, tile_file[t * TILE_LINES]));
                    finish_run();
                end
            end
        end
    endtask

    task automatic load_case(int phases);
        phase_count = phases;
        for (int phase = 0; phase < phases; phase++)
            load_phase(phase);
    endtask

    // Expected tiles of every lane, in arrival order
    int unsigned queue_phase [LANES][MAX_TILES];
    int unsigned queue_tile [LANES][MAX_TILES];
    int unsigned queue_length [LANES];
    int unsigned checked [LANES];
    int unsigned mismatch_lines = 0;

    task automatic queue_phase_tiles(int phase);
        for (int lane = 0; lane < LANES; lane++) begin
            for (int t = 0; t < meta[phase][META_TILES + lane]; t++) begin
                if (queue_length[lane] >= MAX_TILES) begin
                    fail($sformatf("lane %0d: more than %0d tiles expected", lane, MAX_TILES));
                    finish_run();
                end
                queue_phase[lane][queue_length[lane]] = phase;
                queue_tile[lane][queue_length[lane]] = t;
                queue_length[lane]++;
            end
        end
    endtask

    function automatic bit tiles_done();
        for (int lane = 0; lane < LANES; lane++)
            if (tile_count[lane] < queue_length[lane])
                return 0;
        return 1;
    endfunction

    function automatic void compare_tile(int lane, int index);
        int phase;
        int tile;
        int base;
        bit blank;
        int words;

        if (index >= queue_length[lane]) begin
            fail($sformatf("lane %0d: tile %0d was not expected (%0d expected)", lane, index, queue_length[lane]));
            return;
        end
        phase = queue_phase[lane][index];
        tile = queue_tile[lane][index];
        base = tile * TILE_LINES;
        blank = expected[phase][lane][base][0];
        if (tile_blank[lane][index] != blank) begin
            if (blank)
                fail($sformatf("phase %0d lane %0d tile %0d: expected a blank tile, seen %0d beats with coverage",
                               phase, lane, tile, tile_beats[lane][index]));
            else
                fail($sformatf("phase %0d lane %0d tile %0d: expected coverage, seen a blank tile", phase, lane, tile));
            return;
        end
        compared_tiles++;
        if (blank)
            return;
        compared_full++;
        if (tile_beats[lane][index] != TILE_WORDS) begin
            fail($sformatf("phase %0d lane %0d tile %0d: %0d beats", phase, lane, tile, tile_beats[lane][index]));
            return;
        end
        words = 0;
        for (int word = 0; word < TILE_WORDS; word++) begin
            if (tile_data[lane][index][word] !== expected[phase][lane][base + 1 + word]) begin
                if (words == 0)
                    fail($sformatf("phase %0d lane %0d tile %0d word %0d: expected %h, seen %h", phase, lane, tile, word,
                                   expected[phase][lane][base + 1 + word], tile_data[lane][index][word]));
                else if (mismatch_lines < 40)
                    $display("  word %0d: expected %h, seen %h", word, expected[phase][lane][base + 1 + word],
                             tile_data[lane][index][word]);
                mismatch_lines++;
                words++;
            end
        end
        if (words > 1)
            $display("  phase %0d lane %0d tile %0d: %0d of 64 words differ", phase, lane, tile, words);
    endfunction

    bit compare_on = 1'b0;

    always @(negedge clk) begin
        if (compare_on) begin
            for (int lane = 0; lane < LANES; lane++) begin
                while (checked[lane] < tile_count[lane]) begin
                    compare_tile(lane, checked[lane]);
                    checked[lane]++;
                end
            end
        end
    end

    // Vertex link driver. Beats are offered on the falling edge, and vtx_ready
    // seen there is the value that the next rising edge samples.
    int unsigned vtx_phase = 0;
    int unsigned vtx_next = 0;
    int unsigned vtx_end = 0;
    int unsigned vtx_accepted = 0;
    bit vtx_run = 1'b0;
    bit vtx_ready_seen = 1'b0;
    int unsigned vtx_gap_percent = 0;

    always @(negedge clk) begin
        if (vtx_valid && vtx_ready_seen) begin
            vtx_accepted++;
            vtx_valid = 1'b0;
        end
        if (!vtx_run) begin
            vtx_valid = 1'b0;
        end else if (!vtx_valid && vtx_next < vtx_end && $urandom_range(99) >= vtx_gap_percent) begin
            vtx_data = beats[vtx_phase][vtx_next];
            vtx_valid = 1'b1;
            vtx_next++;
        end
        vtx_ready_seen = vtx_ready === 1'b1;
    end

    // Offers beats 0 to last - 1 of a phase
    task automatic start_stream(int phase, int unsigned last);
        @(negedge clk);
        vtx_phase = phase;
        vtx_next = 0;
        vtx_end = last;
        vtx_accepted = 0;
        vtx_run = 1'b1;
    endtask

    // Index after the n-th close beat of a phase (n counts from 1)
    function automatic int unsigned after_close(int phase, int n);
        int seen;
        seen = 0;
        for (int i = 0; i < meta[phase][META_BEATS]; i++) begin
            if (beats[phase][i][63:62] == 2'd2) begin
                seen++;
                if (seen == n)
                    return i + 1;
            end
        end
        return meta[phase][META_BEATS];
    endfunction

    task automatic wait_stream(string what);
        int unsigned last;
        int idle;
        last = vtx_accepted;
        idle = 0;
        while (vtx_accepted < vtx_end) begin
            @(negedge clk);
            if (vtx_accepted != last) begin
                last = vtx_accepted;
                idle = 0;
            end else if (++idle > STALL_LIMIT) begin
                fail($sformatf("%s: vertex link stuck at beat %0d of %0d", what, vtx_accepted, vtx_end));
                finish_run();
            end
        end
        @(negedge clk);
    endtask

    task automatic wait_tiles(string what);
        int unsigned total;
        int unsigned last;
        int idle;
        last = 0;
        idle = 0;
        while (!tiles_done()) begin
            @(negedge clk);
            total = vtx_accepted;
            for (int lane = 0; lane < LANES; lane++)
                total += tile_count[lane];
            if (total != last) begin
                last = total;
                idle = 0;
            end else if (++idle > STALL_LIMIT) begin
                for (int lane = 0; lane < LANES; lane++)
                    $display("  lane %0d: %0d of %0d tiles", lane, tile_count[lane], queue_length[lane]);
                fail($sformatf("%s: tiles missing after %0d cycles without progress", what, STALL_LIMIT));
                finish_run();
            end
        end
        @(negedge clk);
    endtask

    // Reset monitors
    // Ports stay closed while their logic is in reset.
    int unsigned core_reset_cycles = 0;
    int unsigned apb_reset_cycles = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            core_reset_cycles = 0;
        end else begin
            core_reset_cycles++;
            if (core_reset_cycles > 1 && vtx_ready !== 1'b0)
                fail($sformatf("vtx_ready is %b during rst_n", vtx_ready));
        end
    end

    always @(negedge pclk) begin
        if (presetn) begin
            apb_reset_cycles = 0;
        end else begin
            apb_reset_cycles++;
            if (apb_reset_cycles > 1 && apb_pready !== 1'b0)
                fail($sformatf("apb_pready is %b during presetn", apb_pready));
        end
    end

    // APB master. Signals change on the falling edge of pclk and the
    // completer's outputs are sampled 1 ns later, ahead of the rising edge.
    // The sequence runs in one process, and the test asks for accesses
    // through the request variables below.
    bit apb_request = 1'b0;
    bit apb_request_write = 1'b0;
    bit apb_request_now = 1'b0;
    logic [11:0] apb_request_address = '0;
    logic [31:0] apb_request_data = '0;
    logic [31:0] apb_reply_data = '0;
    bit apb_reply_error = 1'b0;
    int apb_reply_waits = 0;

    // When the access was set up and completed, and which snapshot the
    // probe saw behind its read data
    realtime apb_reply_setup_at = 0.0;
    realtime apb_reply_done_at = 0.0;
    int unsigned apb_reply_snapshot = 0;
    realtime apb_reply_hold_at = 0.0;
    realtime apb_reply_load_at = 0.0;

    always begin
        wait (apb_request);
        if (!apb_request_now)
            @(negedge pclk);
        apb_psel = 1'b1;
        apb_reply_setup_at = $realtime;
        apb_penable = 1'b0;
        apb_pwrite = apb_request_write;
        apb_paddr = apb_request_address;
        apb_pwdata = apb_request_write ? apb_request_data : 32'd0;
        @(negedge pclk);
        apb_penable = 1'b1;
        #1;
        apb_reply_waits = 0;
        while (apb_pready !== 1'b1 && !finished) begin
            if (apb_reply_waits >= APB_WAIT_LIMIT) begin
                fail($sformatf("APB access (write %0d) to %h: no apb_pready after %0d cycles", apb_request_write,
                               apb_request_address, apb_reply_waits));
                finished = 1'b1;
            end
            @(negedge pclk);
            #1;
            apb_reply_waits++;
        end
        if ($isunknown(apb_pslverr) || (!apb_request_write && apb_pslverr === 1'b0 && $isunknown(apb_prdata)))
            fail($sformatf("APB access (write %0d) to %h: unknown response %b %h", apb_request_write,
                           apb_request_address, apb_pslverr, apb_prdata));
        apb_reply_data = apb_prdata;
        apb_reply_done_at = $realtime;
        apb_reply_snapshot = top_gate_probe_pkg::served_snapshot;
        apb_reply_hold_at = top_gate_probe_pkg::served_hold_at;
        apb_reply_load_at = top_gate_probe_pkg::served_load_at;
        apb_reply_error = apb_pslverr === 1'b1;
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_request = 1'b0;
    end

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits, input bit now = 0);
        apb_request_write = write;
        apb_request_address = address;
        apb_request_data = wdata;
        apb_request_now = now;
        apb_request = 1'b1;
        wait (!apb_request);
        rdata = apb_reply_data;
        error = apb_reply_error;
        waits = apb_reply_waits;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
        bit error;
        int waits;
        apb_access(0, address, 32'd0, value, error, waits);
        if (error)
            fail($sformatf("APB read of %h: pslverr", address));
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] value);
        logic [31:0] unused;
        bit error;
        int waits;
        apb_access(1, address, value, unused, error, waits);
        if (error)
            fail($sformatf("APB write of %h to %h: pslverr", value, address));
    endtask

    task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string name);
        logic [31:0] seen;
        apb_read(address, seen);
        if (seen !== value)
            fail($sformatf("%s (%h): expected %h, read %h", name, address, value, seen));
    endtask

    task automatic expect_error(input bit write, input logic [11:0] address, input string why);
        logic [31:0] seen;
        bit error;
        int waits;
        apb_access(write, address, 32'hFFFF_FFFF, seen, error, waits);
        if (!error && write)
            fail($sformatf("write to %h (%s): no pslverr", address, why));
        else if (!error)
            fail($sformatf("read of %h (%s): no pslverr", address, why));
        else if (!write && seen !== 32'd0)
            fail($sformatf("read of %h (%s): pslverr with data %h", address, why, seen));
    endtask

    task automatic wait_pclk(int cycles);
        repeat (cycles) @(negedge pclk);
    endtask

    task automatic wait_clk(int cycles);
        repeat (cycles) @(negedge clk);
    endtask

    // STATUS
    logic [31:0] status = '0;

    task automatic poll_status(input int bit_index, input bit value, input string what);
        int polls;
        polls = 0;
        apb_read(REG_STATUS, status);
        while (status[bit_index] !== value) begin
            if (++polls > POLL_LIMIT) begin
                fail($sformatf("%s: STATUS bit %0d not %0d after %0d reads (STATUS %h)", what, bit_index, value, polls, status));
                finish_run();
            end
            apb_read(REG_STATUS, status);
        end
    endtask

    // Core registers answer with pslverr until the core reset has ended, as
    // seen from pclk
    task automatic wait_core_up(string what);
        logic [31:0] value;
        bit error;
        int waits;
        int polls;
        polls = 0;
        apb_access(0, REG_STATUS, 32'd0, value, error, waits);
        while (error) begin
            if (++polls > POLL_LIMIT) begin
                fail($sformatf("%s: core registers still answer pslverr after %0d reads", what, polls));
                finish_run();
            end
            apb_access(0, REG_STATUS, 32'd0, value, error, waits);
        end
    endtask

    // Waits until the core is idle and the snapshot of every counter is newer
    // than the last event.
    task automatic wait_core_idle(string what);
        int polls;
        wait_pclk(20);
        polls = 0;
        apb_read(REG_STATUS, status);
        while (status[STATUS_CORE_IDLE] !== 1'b1 || status[15:8] !== 8'd0) begin
            if (++polls > POLL_LIMIT) begin
                fail($sformatf("%s: core not idle after %0d reads (STATUS %h)", what, polls, status));
                finish_run();
            end
            apb_read(REG_STATUS, status);
        end
        wait_pclk(20);
    endtask

    // Expected counters since the last rst_n or CLEAR
    logic [31:0] expected_counts [5];
    logic [3:0] expected_error = '0;
    logic [31:0] expected_blocks [LANES];
    bit table_valid = 1'b0;

    function automatic void clear_expected_counts();
        foreach (expected_counts[i])
            expected_counts[i] = 0;
        expected_error = '0;
        foreach (expected_blocks[p])
            expected_blocks[p] = 0;
    endfunction

    function automatic void add_phase_counts(int phase);
        foreach (expected_counts[i])
            expected_counts[i] += meta[phase][META_COUNTS + i];
        expected_error |= meta[phase][META_ERROR][3:0];
        foreach (expected_blocks[p])
            expected_blocks[p] += meta[phase][META_BLOCKS + p];
    endfunction

    logic [31:0] read_blocks [LANES];
    logic [31:0] read_active [LANES];
    logic [31:0] read_stall [LANES];

    task automatic check_counters(string what);
        static string names [5] = '{"DROP_OVERSIZE", "DROP_DIE", "DROP_ORPHAN", "CULLED", "TRIANGLES"};
        logic [31:0] seen;

        expect_register(REG_ERROR, {28'd0, expected_error}, {what, " ERROR"});
        for (int i = 0; i < 5; i++)
            expect_register(REG_DROP_OVERSIZE + 12'(4 * i), expected_counts[i], {what, " ", names[i]});
        for (int p = 0; p < LANES; p++) begin
            apb_read(REG_BLOCKS + 12'(16 * p), read_blocks[p]);
            apb_read(REG_ACTIVE + 12'(16 * p), read_active[p]);
            apb_read(REG_STALL + 12'(16 * p), read_stall[p]);
            if (read_blocks[p] !== expected_blocks[p])
                fail($sformatf("%s BLOCKS of partition %0d: expected %0d, read %0d", what, p, expected_blocks[p], read_blocks[p]));
            if (read_active[p] < read_blocks[p])
                fail($sformatf("%s ACTIVE of partition %0d: %0d cycles for %0d blocks", what, p, read_active[p], read_blocks[p]));
            if (read_stall[p] !== stall_count[p])
                fail($sformatf("%s STALL of partition %0d: lane saw %0d cycles, read %0d", what, p, stall_count[p], read_stall[p]));
        end

        apb_read(REG_STATUS, seen);
        if (seen[STATUS_COMMIT_PENDING] || seen[STATUS_CLEAR_PENDING] || seen[STATUS_BIST_RUNNING])
            fail($sformatf("%s STATUS %h: a request is still pending", what, seen));
        if (seen[STATUS_TABLE_VALID] !== table_valid)
            fail($sformatf("%s STATUS %h: TABLE_VALID is not %0d", what, seen, table_valid));
    endtask

    // Die table
    function automatic logic [31:0] table_readback(int register, logic [31:0] value);
        if (register < 2)
            return {{14{value[17]}}, value[17:0]};
        return {{4{value[27]}}, value[27:0]};
    endfunction

    task automatic write_table(int phase, bit read_back);
        for (int i = 0; i < 32; i++)
            apb_write(REG_TABLE + 12'(4 * i), die_values[phase][i]);
        if (read_back)
            for (int i = 0; i < 32; i++)
                expect_register(REG_TABLE + 12'(4 * i), table_readback(i % 4, die_values[phase][i]),
                                $sformatf("die %0d register %0d", i / 4, i % 4));
    endtask

    task automatic commit_table(string what);
        apb_write(REG_CTRL, CTRL_COMMIT);
        poll_status(STATUS_COMMIT_PENDING, 0, {what, " commit"});
        poll_status(STATUS_TABLE_VALID, 1, {what, " commit"});
        table_valid = 1'b1;
    endtask

    // Phases
    task automatic begin_phase(int phase);
        if (meta[phase][META_COMMIT]) begin
            write_table(phase, 0);
            commit_table($sformatf("phase %0d", phase));
        end
        queue_phase_tiles(phase);
        add_phase_counts(phase);
    endtask

    task automatic end_phase(int phase);
        string what;
        what = $sformatf("phase %0d", phase);
        wait_stream(what);
        wait_tiles(what);
        wait_core_idle(what);
        check_counters(what);
        $display("phase %0d done: %0d beats, %0d tiles a lane, %0d errors so far", phase, vtx_end, meta[phase][META_TILES],
                 failures + error_count);
    endtask

    task automatic run_phase(int phase);
        begin_phase(phase);
        start_stream(phase, meta[phase][META_BEATS]);
        end_phase(phase);
    endtask

    // Resets

    // Set at power-up when the top gate probe is bound into the design
    bit probe_bound = 1'b0;

    task automatic begin_power_up();
        init_lanes();
        clear_faults();
        top_gate_probe_pkg::armed = 1'b0;
        top_gate_probe_pkg::heartbeat = 0;
        top_gate_probe_pkg::errors = 0;
        foreach (queue_length[lane]) begin
            queue_length[lane] = 0;
            checked[lane] = 0;
        end
        clear_expected_counts();
        table_valid = 1'b0;
        rst_n = 1'b0;
        presetn = 1'b0;
    endtask

    task automatic end_power_up();
        compare_on = 1'b1;
        wait_pclk(4);
        probe_bound = top_gate_probe_pkg::heartbeat != 0;
        top_gate_probe_pkg::armed = probe_bound;
    endtask

    // A second power-up in one run keeps the lane and probe errors seen so far
    task automatic power_up_again();
        int lane_errors;
        string lane_first;
        int probe_errors;
        string probe_first;

        lane_errors = error_count;
        lane_first = first_error;
        probe_errors = top_gate_probe_pkg::errors;
        probe_first = top_gate_probe_pkg::first_error;
        power_up();
        error_count += lane_errors;
        if (lane_errors != 0)
            first_error = lane_first;
        top_gate_probe_pkg::errors += probe_errors;
        if (probe_errors != 0)
            top_gate_probe_pkg::first_error = probe_first;
    endtask

    task automatic power_up();
        begin_power_up();
        wait_clk(40);
        wait_pclk(4);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        end_power_up();
    endtask

    // rst_n is asserted just after a rising edge, so the falling-edge
    // samplers see its effect before they next act.
    task automatic assert_core_reset();
        @(posedge clk);
        #(period_ns / 4.0);
        rst_n = 1'b0;
        vtx_run = 1'b0;
    endtask

    task automatic assert_apb_reset();
        @(posedge pclk);
        #2;
        presetn = 1'b0;
    endtask

    // Reads of the register in the first pclk cycle after presetn ends
    task automatic release_apb_reset_with_read(input logic [11:0] address, output logic [31:0] value,
                                               output bit error, output int waits);
        @(negedge pclk);
        presetn = 1'b1;
        apb_access(0, address, 32'd0, value, error, waits, 1);
    endtask

    // ------------------------------------------------------------------
    // Runs

    task automatic run_plain();
        for (int phase = 0; phase < phase_count; phase++)
            run_phase(phase);
    endtask

    task automatic run_full_load();
        real lowest;
        real fill;
        run_plain();
        lowest = 2.0;
        for (int p = 0; p < LANES; p++) begin
            fill = read_active[p] == 0 ? 0.0 : real'(read_blocks[p]) / real'(read_active[p]);
            $display("fill partition %0d: %0d blocks in %0d active cycles, %0.4f blocks a cycle", p, read_blocks[p],
                     read_active[p], fill);
            if (fill < lowest)
                lowest = fill;
        end
        $display("FIGURE fill_blocks_per_cycle %0.4f", lowest);
    endtask

    task automatic run_partial_load();
        run_plain();
        for (int p = 0; p < LANES; p++)
            if (expected_blocks[p] == 0 && read_active[p] != 0)
                fail($sformatf("partition %0d had no triangle but counted %0d active cycles", p, read_active[p]));
    endtask

    task automatic run_idle();
        int unsigned tiles_before [LANES];
        run_plain();
        foreach (tiles_before[lane])
            tiles_before[lane] = tile_count[lane];
        wait_clk(4000);
        foreach (tiles_before[lane])
            if (tile_count[lane] != tiles_before[lane])
                fail($sformatf("lane %0d: %0d tiles during the quiet stretch", lane, tile_count[lane] - tiles_before[lane]));
        wait_core_idle("quiet stretch");
        check_counters("quiet stretch");
    endtask

    task automatic run_random();
        for (int lane = 0; lane < LANES; lane++) begin
            ready_mode[lane] = READY_RANDOM;
            ready_percent[lane] = 60 + 5 * lane;
        end
        vtx_gap_percent = 15;

        // The list SRAMs do not hold their read data between reads in this
        // run, so a partition that takes a list word later than the cycle
        // after its read gets a wrong triangle.
        set_fault(FAULT_NO_HOLD, MEMORY_LIST, EVERY_PART, 0, 0);
        run_plain();
    endtask

    // Lane 1 stalls for 200 cycles after word 5 of its long tile while the
    // short tile and the three blank ones come in, and once more when the
    // short tile has arrived.
    task automatic run_backpressure();
        localparam int LANE = 1;
        int unsigned stalled;
        stall_armed[LANE] = 1'b1;
        stall_word[LANE] = 5;
        stall_length[LANE] = 200;
        begin_phase(0);
        start_stream(0, meta[0][META_BEATS]);
        for (int cycles = 0; tile_count[LANE] < 2; cycles++) begin
            if (cycles > STALL_LIMIT) begin
                fail("lane 1 did not receive its first two tiles");
                finish_run();
            end
            @(negedge clk);
        end
        ready_mode[LANE] = READY_LOW;
        wait_clk(1);
        stalled = tile_count[LANE];
        wait_clk(200);
        if (tile_count[LANE] != stalled)
            fail("lane 1 took a tile while cov_ready was low");
        ready_mode[LANE] = READY_ALWAYS;
        end_phase(0);
        if (stall_count[LANE] <= 200)
            fail($sformatf("lane 1 stalled only %0d cycles", stall_count[LANE]));
    endtask

    // Lane 3 stalls on the last words of its dense tile, and the empty group
    // is sent only then. Phase 1 follows a pause long enough for every root
    // clock gate to close.
    task automatic run_clock_gate();
        localparam int LANE = 3;
        stall_armed[LANE] = 1'b1;
        stall_word[LANE] = 58;
        stall_length[LANE] = 150;
        begin_phase(0);
        start_stream(0, after_close(0, 1));
        wait_stream("phase 0 group 0");
        for (int cycles = 0; stall_armed[LANE]; cycles++) begin
            if (cycles > STALL_LIMIT) begin
                fail("lane 3 never reached the stall word of its tile");
                finish_run();
            end
            @(negedge clk);
        end
        if (tile_count[LANE] != 0)
            fail("lane 3 finished its tile before the stall");
        vtx_end = meta[0][META_BEATS];
        end_phase(0);
        wait_clk(300);
        run_phase(1);
    endtask

    task automatic run_resets();
        logic [31:0] value;
        bit error;
        int waits;
        int register;
        logic [31:0] low;
        logic [31:0] high;
        logic [31:0] garbage [4];

        // Phase 0, cut by rst_n alone after a part of a new table is written
        begin_phase(0);
        start_stream(0, meta[0][META_BEATS]);
        while (vtx_accepted < meta[0][META_BEATS] / 2)
            @(negedge clk);
        for (int i = 0; i < 4; i++) begin
            garbage[i] = table_readback(i, ~die_values[0][i]);
            apb_write(REG_TABLE + 12'(4 * i), garbage[i]);
        end
        assert_core_reset();
        wait_pclk(4);
        expect_error(0, REG_TRIANGLES, "core register during rst_n");
        expect_error(0, REG_STATUS, "STATUS during rst_n");
        expect_error(0, REG_FAIL_SRAM, "BIST_FAIL_SRAM during rst_n");
        expect_register(REG_ID, ID_VALUE, "ID during rst_n");
        expect_register(REG_TABLE, garbage[0], "shadow during rst_n");
        wait_clk(100);
        for (int lane = 0; lane < LANES; lane++) begin
            if (tile_count[lane] > queue_length[lane])
                fail($sformatf("lane %0d: %0d tiles before rst_n, %0d expected", lane, tile_count[lane], queue_length[lane]));
            queue_length[lane] = tile_count[lane];
        end
        $display("rst_n cut phase 0 at beat %0d, lane 0 had %0d of %0d tiles", vtx_accepted, tile_count[0],
                 meta[0][META_TILES]);
        clear_expected_counts();

        // Phase 1, with a beat and an APB read in the first cycle after rst_n ends
        queue_phase_tiles(1);
        add_phase_counts(1);
        @(negedge clk);
        vtx_phase = 1;
        vtx_next = 1;
        vtx_end = meta[1][META_BEATS];
        vtx_accepted = 0;
        vtx_data = beats[1][0];
        vtx_valid = 1'b1;
        vtx_ready_seen = 1'b0;
        rst_n = 1'b1;
        vtx_run = 1'b1;
        apb_access(0, REG_TRIANGLES, 32'd0, value, error, waits);
        if (error ? value !== 32'd0 : value > vtx_accepted / 3)
            fail($sformatf("TRIANGLES read right after rst_n: %0d (pslverr %0d) with %0d beats taken", value, error,
                           vtx_accepted));
        $display("read after rst_n: pslverr %0d, %0d wait states, value %0d", error, waits, value);
        end_phase(1);

        // Phase 2, cut by presetn alone in mid-traffic, then a core read in the first cycle after it
        begin_phase(2);
        register = 4;
        for (int i = 0; i < 5; i++)
            if (meta[2][META_COUNTS + i] == 0 && meta[1][META_COUNTS + i] != 0)
                register = i;
        low = expected_counts[register] - meta[2][META_COUNTS + register];
        high = expected_counts[register];
        start_stream(2, meta[2][META_BEATS]);
        while (vtx_accepted < meta[2][META_BEATS] / 3)
            @(negedge clk);
        assert_apb_reset();
        wait_pclk(5);
        release_apb_reset_with_read(REG_DROP_OVERSIZE + 12'(4 * register), value, error, waits);
        if (error)
            fail("core read right after presetn: pslverr");
        if (waits == 0)
            fail("core read right after presetn did not wait");
        if (value < low || value > high)
            fail($sformatf("core read right after presetn: counter %0d read %0d, expected %0d to %0d", register, value, low, high));
        $display("read after presetn: %0d wait states, value %0d (%0d to %0d)", waits, value, low, high);
        apb_read(REG_STATUS, value);
        if (value[5:0] !== 6'd0)
            fail($sformatf("STATUS after presetn: %h", value));
        expect_register(REG_TABLE, garbage[0], "shadow after presetn");

        // A second presetn is held from mid-traffic until phase 2 is over, so
        // the read right after it must show the final count and not a
        // snapshot from before the reset
        while (vtx_accepted < 2 * meta[2][META_BEATS] / 3)
            @(negedge clk);
        assert_apb_reset();
        wait_stream("phase 2 under presetn");
        wait_tiles("phase 2 under presetn");
        wait_clk(200);
        release_apb_reset_with_read(REG_TRIANGLES, value, error, waits);
        if (error || value !== expected_counts[4])
            fail($sformatf("TRIANGLES right after a long presetn: read %0d (pslverr %0d), expected %0d", value, error,
                           expected_counts[4]));
        end_phase(2);

        // Phase 3, with a commit cut by presetn and then repeated
        write_table(3, 0);
        apb_write(REG_CTRL, CTRL_COMMIT);
        presetn = 1'b0;
        wait_pclk(5);
        @(negedge pclk);
        presetn = 1'b1;
        wait_pclk(2);
        apb_read(REG_STATUS, value);
        if (value[STATUS_COMMIT_PENDING] !== 1'b0)
            fail($sformatf("STATUS after presetn: COMMIT_PENDING still set (%h)", value));
        if (value[STATUS_TABLE_VALID] !== 1'b1)
            fail($sformatf("STATUS after presetn: TABLE_VALID lost (%h)", value));
        for (int i = 0; i < 32; i++)
            expect_register(REG_TABLE + 12'(4 * i), table_readback(i % 4, die_values[3][i]),
                            $sformatf("shadow die %0d register %0d after presetn", i / 4, i % 4));
        commit_table("repeated commit");
        queue_phase_tiles(3);
        add_phase_counts(3);
        start_stream(3, meta[3][META_BEATS]);
        end_phase(3);

        presetn_after_last_tile();
    endtask

    task automatic run_apb();
        logic [31:0] value;
        logic [31:0] last;
        static logic [11:0] unmapped [11] = '{12'h028, 12'h0FC, 12'h10C, 12'h17C, 12'h180, 12'h1F0,
                                             12'h280, 12'h300, 12'hFFC, 12'h005, 12'h026};
        static logic [11:0] read_only [10] = '{REG_ID, REG_STATUS, REG_ERROR, REG_DROP_OVERSIZE, REG_DROP_DIE,
                                               REG_DROP_ORPHAN, REG_CULLED, REG_TRIANGLES, REG_FAIL_SRAM, 12'h174};

        // Reset values
        wait_core_idle("reset");
        expect_register(REG_ID, ID_VALUE, "ID");
        expect_register(REG_CTRL, 32'd0, "CTRL");
        apb_read(REG_STATUS, value);
        if (value[23:0] !== 24'h000040)
            fail($sformatf("STATUS after reset: %h, expected 000040 in bits 23:0", value));
        expect_register(REG_FAIL_SRAM, 32'd0, "BIST_FAIL_SRAM");
        check_counters("reset");

        // Errors
        foreach (unmapped[i]) begin
            expect_error(0, unmapped[i], "unmapped");
            expect_error(1, unmapped[i], "unmapped");
        end
        foreach (read_only[i])
            expect_error(1, read_only[i], "read-only");
        expect_register(REG_ID, ID_VALUE, "ID after a write");
        apb_write(REG_CTRL, 32'd0);
        check_counters("after refused writes");

        // Shadow fields are sign-extended from their own width
        apb_write(REG_TABLE + 12'h070, 32'h0002_0000);
        expect_register(REG_TABLE + 12'h070, 32'hFFFE_0000, "COS of die 7");
        apb_write(REG_TABLE + 12'h074, 32'hFFFD_FFFF);
        expect_register(REG_TABLE + 12'h074, 32'h0001_FFFF, "SIN of die 7");
        apb_write(REG_TABLE + 12'h078, 32'h0800_0001);
        expect_register(REG_TABLE + 12'h078, 32'hF800_0001, "OX of die 7");
        apb_write(REG_TABLE + 12'h07C, 32'h7000_0010);
        expect_register(REG_TABLE + 12'h07C, 32'h0000_0010, "OY of die 7");

        // Phase 0 with table A. Table B goes into the shadow at once, and is
        // committed while the partitions still work on phase 0.
        write_table(0, 1);
        commit_table("table A");
        write_table(1, 1);
        queue_phase_tiles(0);
        add_phase_counts(0);
        start_stream(0, meta[0][META_BEATS]);
        wait_stream("phase 0");
        wait_clk(64);
        apb_write(REG_CTRL, CTRL_COMMIT);

        // A table write right behind the commit must wait for the capture
        apb_write(REG_TABLE, ~die_values[1][0]);
        apb_read(REG_STATUS, value);
        if (value[STATUS_COMMIT_PENDING])
            fail("a table write completed while COMMIT_PENDING was set");
        if (tiles_done())
            fail("table B was committed after phase 0 had finished, so the overlap was not tested");
        apb_write(REG_TABLE, die_values[1][0]);
        end_phase(0);

        // Phase 1 with table B, with APB reads during the traffic
        queue_phase_tiles(1);
        add_phase_counts(1);
        last = 0;
        start_stream(1, meta[1][META_BEATS]);
        for (int i = 0; i < 24; i++) begin
            case (i % 4)
                0: apb_read(REG_TRIANGLES, value);
                1: apb_read(REG_BLOCKS + 12'(16 * (i % 8)), value);
                2: apb_read(REG_ACTIVE + 12'(16 * (i % 8)), value);
                default: apb_read(REG_ID, value);
            endcase
            if (i % 4 == 3) begin
                if (value !== ID_VALUE)
                    fail($sformatf("ID during traffic: %h", value));
            end else if (i % 4 == 0) begin
                if (value < last || value > expected_counts[4])
                    fail($sformatf("TRIANGLES during traffic: %0d after %0d, final %0d", value, last, expected_counts[4]));
                last = value;
            end
        end
        end_phase(1);

        // A commit of table A cut by rst_n alone is captured after the reset,
        // so phase 0 sent again gives its own tiles again. rst_n falls with
        // the setup phase of the CTRL write, so the request crosses while the
        // core is already in reset.
        write_table(0, 0);
        fork
            apb_write(REG_CTRL, CTRL_COMMIT);
            begin
                wait (apb_psel);
                rst_n = 1'b0;
            end
        join

        // A table write against the pending commit is refused while the core
        // is in reset, and the shadow keeps table A
        wait_pclk(4);
        expect_error(1, REG_TABLE, "table write against a pending commit during rst_n");
        expect_register(REG_TABLE, table_readback(0, die_values[0][0]), "COS of die 0 after a refused write");
        wait_clk(100);
        clear_expected_counts();
        @(negedge clk);
        rst_n = 1'b1;
        wait_core_up("commit across rst_n");
        poll_status(STATUS_COMMIT_PENDING, 0, "commit across rst_n");
        poll_status(STATUS_TABLE_VALID, 1, "commit across rst_n");
        $display("phase 0 again, after a commit cut by rst_n");
        queue_phase_tiles(0);
        add_phase_counts(0);
        start_stream(0, meta[0][META_BEATS]);
        end_phase(0);
    endtask

    task automatic run_errors();
        run_plain();
        apb_write(REG_CTRL, CTRL_CLEAR);
        poll_status(STATUS_CLEAR_PENDING, 0, "CLEAR");
        clear_expected_counts();
        foreach (stall_count[lane])
            stall_count[lane] = 0;
        wait_pclk(20);
        check_counters("after CLEAR");
        for (int p = 0; p < LANES; p++)
            if (read_active[p] != 0)
                fail($sformatf("ACTIVE of partition %0d after CLEAR: %0d", p, read_active[p]));
        run_clear_stress();
    endtask

    // CLEAR against live counters. Phase 0 of the errors case is sent over
    // and over while CLEARs are written at random spacing, and every read of
    // a core register after a CLEAR is held to what can have counted since.
    // At idle points a CLEAR must give zero everywhere, and a pass after it
    // must give exactly its own counts.
    localparam int CLEAR_ROUNDS = 120;
    localparam int SLOW_CLEAR_ROUNDS = 200;
    localparam int CLEAR_DRAIN_ROUNDS = 50;
    localparam int CORE_REGISTERS = 6 + 3 * LANES;

    // A refresh and a CLEAR both start at a pclk edge and cross by the same
    // two flops, so at the nominal ratio they reach the core in one cycle or
    // at least 11 cycles apart. A second set of rounds runs the core clock at
    // 8.7 ns (115 MHz, under twice the pclk frequency), so that a refresh can
    // also land in the cycle right after the strobe.
    localparam real SLOW_PERIOD_NS = 8.7;

    longint unsigned clk_cycles = 0;

    always @(posedge clk)
        clk_cycles++;

    // Bounds since the last idle CLEAR, one for each core register in the
    // order of core_register(). The events are at most clear_ceiling, and at
    // least clear_base of them came before the last CLEAR whose effect has
    // been waited for (clear_base_before for the CLEAR before that). ACTIVE
    // and STALL are bounded by the cycles since the CLEAR was written.
    longint unsigned clear_ceiling [CORE_REGISTERS];
    longint unsigned clear_base [CORE_REGISTERS];
    longint unsigned clear_base_before [CORE_REGISTERS];
    longint unsigned clear_largest [CORE_REGISTERS];
    longint unsigned clear_written_at = 0;
    longint unsigned clear_written_before = 0;
    int unsigned clear_count = 0;
    int unsigned clear_reads = 0;

    // ERROR, the five drop counters, then BLOCKS, ACTIVE and STALL of every partition
    function automatic logic [11:0] core_register(int index);
        if (index < 6)
            return REG_ERROR + 12'(4 * index);
        return REG_BLOCKS + 12'(16 * ((index - 6) / 3) + 4 * ((index - 6) % 3));
    endfunction

    function automatic string core_register_name(int index);
        static string names [6] = '{"ERROR", "DROP_OVERSIZE", "DROP_DIE", "DROP_ORPHAN", "CULLED", "TRIANGLES"};
        static string part_names [3] = '{"BLOCKS", "ACTIVE", "STALL"};
        if (index < 6)
            return names[index];
        return $sformatf("%s of partition %0d", part_names[(index - 6) % 3], (index - 6) / 3);
    endfunction

    function automatic bit counts_cycles(int index);
        return index >= 6 && (index - 6) % 3 != 0;
    endfunction

    function automatic void reset_clear_bounds();
        foreach (clear_ceiling[i]) begin
            clear_ceiling[i] = 0;
            clear_base[i] = 0;
            clear_base_before[i] = 0;
            clear_largest[i] = 0;
        end
        clear_written_at = clk_cycles;
        clear_written_before = clk_cycles;
    endfunction

    function automatic void add_clear_ceiling(int phase);
        for (int i = 0; i < 5; i++)
            clear_ceiling[1 + i] += meta[phase][META_COUNTS + i];
        for (int p = 0; p < LANES; p++)
            clear_ceiling[6 + 3 * p] += meta[phase][META_BLOCKS + p];
    endfunction

    // settled: the snapshot is known to be newer than the last CLEAR
    task automatic check_since_clear(int index, bit settled, string what);
        logic [31:0] value;
        longint unsigned limit [CORE_REGISTERS];

        apb_read(core_register(index), value);
        clear_reads++;
        for (int i = 1; i < CORE_REGISTERS; i++) begin
            if (counts_cycles(i))
                limit[i] = clk_cycles - (settled ? clear_written_at : clear_written_before);
            else if (settled)
                limit[i] = clear_ceiling[i] - clear_base[i];
            else
                limit[i] = clear_ceiling[i] - clear_base_before[i];
        end

        // An ERROR bit needs an event of its kind since the CLEAR, and
        // BAD_KIND has no counter of its own
        if (index == 0) begin
            if (value[31:4] != 0 || (value[3:0] & ~meta[0][META_ERROR][3:0]) != 0
                || (value[0] && limit[1] == 0) || (value[1] && limit[2] == 0) || (value[2] && limit[3] == 0))
                fail($sformatf("%s: ERROR read %h, with at most %0d, %0d and %0d drops since the %s CLEAR", what, value,
                               limit[1], limit[2], limit[3], settled ? "last" : "previous"));
            return;
        end

        if (value > limit[index])
            fail($sformatf("%s: %s read %0d, but at most %0d can have counted since the %s CLEAR", what,
                           core_register_name(index), value, limit[index], settled ? "last" : "previous"));
        if (settled && !counts_cycles(index) && value > clear_largest[index])
            clear_largest[index] = value;
    endtask

    // Sends phase 0 again once the link has taken the previous pass
    task automatic keep_traffic();
        if (vtx_run && vtx_accepted < vtx_end)
            return;
        queue_phase_tiles(0);
        add_clear_ceiling(0);
        start_stream(0, meta[0][META_BEATS]);
    endtask

    task automatic clear_round(string what);
        int first;

        wait_pclk($urandom_range(0, 12));
        check_since_clear($urandom_range(0, CORE_REGISTERS - 1), 1, what);

        // The counts read since the last CLEAR came before this one
        foreach (clear_base[i]) begin
            clear_base_before[i] = clear_base[i];
            clear_base[i] += clear_largest[i];
            clear_largest[i] = 0;
        end
        clear_written_before = clear_written_at;
        clear_written_at = clk_cycles;
        apb_write(REG_CTRL, CTRL_CLEAR);
        clear_count++;
        if ($urandom_range(0, 7) == 0) begin
            apb_write(REG_CTRL, CTRL_CLEAR);
            clear_count++;
        end

        // Until CLEAR_PENDING falls the snapshot may be older than the CLEAR.
        // The first snapshot after the CLEAR lasts one refresh, at the slow
        // clock as little as 60 ns, so the drop counters are read in turn for
        // 200 ns and each of them is read at least once while it is up.
        first = $urandom_range(0, 4);
        for (int i = 0; i < 10; i++)
            check_since_clear(1 + (first + i) % 5, 0, what);
        repeat ($urandom_range(0, 2))
            check_since_clear($urandom_range(0, CORE_REGISTERS - 1), 0, what);
        poll_status(STATUS_CLEAR_PENDING, 0, what);

        // Room for a whole refresh at either core clock
        wait_pclk(16);
        wait_clk(16);
        repeat ($urandom_range(1, 3))
            check_since_clear($urandom_range(0, CORE_REGISTERS - 1), 1, what);
    endtask

    // The lane queues start again at an idle point, so that the run can send
    // more tiles than a lane keeps
    function automatic void restart_tile_queues(string what);
        foreach (queue_length[lane]) begin
            if (checked[lane] != queue_length[lane] || tile_count[lane] != queue_length[lane])
                fail($sformatf("%s: lane %0d has %0d tiles, %0d compared, %0d expected", what, lane, tile_count[lane],
                               checked[lane], queue_length[lane]));
            queue_length[lane] = 0;
            checked[lane] = 0;
            tile_count[lane] = 0;
        end
    endfunction

    // CLEAR on the idle core gives zero in every register
    task automatic clear_idle(string what);
        apb_write(REG_CTRL, CTRL_CLEAR);
        clear_count++;
        poll_status(STATUS_CLEAR_PENDING, 0, what);
        clear_expected_counts();
        foreach (stall_count[lane])
            stall_count[lane] = 0;
        wait_pclk(20);
        wait_clk(16);
        check_counters(what);
        for (int p = 0; p < LANES; p++)
            if (read_active[p] != 0)
                fail($sformatf("%s: ACTIVE of partition %0d is %0d", what, p, read_active[p]));
        reset_clear_bounds();
    endtask

    task automatic drain_traffic(string what);
        wait_stream(what);
        wait_tiles(what);
        wait_core_idle(what);
        restart_tile_queues(what);
    endtask

    task automatic clear_rounds(int rounds, string what);
        string where;
        reset_clear_bounds();
        for (int round = 1; round <= rounds; round++) begin
            where = $sformatf("%s, round %0d", what, round);
            keep_traffic();
            clear_round(where);
            if (round % CLEAR_DRAIN_ROUNDS == 0 || round == rounds) begin
                drain_traffic(where);
                clear_idle({where, ", idle CLEAR"});
            end
        end

        // A pass after an idle CLEAR counts exactly its own events
        add_phase_counts(0);
        queue_phase_tiles(0);
        start_stream(0, meta[0][META_BEATS]);
        wait_stream(what);
        wait_tiles(what);
        wait_core_idle(what);
        check_counters({what, ", pass after CLEAR"});
        restart_tile_queues(what);
        clear_idle({what, ", last idle CLEAR"});
        $display("%s: %0d CLEARs so far, %0d reads checked against them, %0d errors so far", what, clear_count,
                 clear_reads, failures + error_count);
    endtask

    task automatic run_clear_stress();
        real nominal_ns;
        nominal_ns = period_ns;
        restart_tile_queues("before the CLEAR rounds");
        vtx_gap_percent = 90;
        for (int lane = 0; lane < LANES; lane++) begin
            ready_mode[lane] = READY_RANDOM;
            ready_percent[lane] = 50 + 5 * lane;
        end
        clear_rounds(CLEAR_ROUNDS, "CLEAR rounds");

        @(negedge clk);
        period_ns = SLOW_PERIOD_NS;
        vtx_gap_percent = 40;
        clear_rounds(SLOW_CLEAR_ROUNDS, "CLEAR rounds with a slow core clock");
        @(negedge clk);
        period_ns = nominal_ns;
        vtx_gap_percent = 0;
        for (int lane = 0; lane < LANES; lane++)
            ready_mode[lane] = READY_ALWAYS;
    endtask

    // vtx_ready at the port while MBIST may run
    bit mbist_watch = 1'b0;
    realtime ready_high_at = 0.0;

    always @(negedge clk)
        if (mbist_watch && vtx_ready !== 1'b0 && ready_high_at == 0.0)
            ready_high_at = $realtime;

    // vtx_ready falls in the cycle after the core takes a BIST_START and
    // rises in the cycle after MBIST ends, so its edges time a run to the
    // cycle. The run ends at the clk edge before the rise.
    longint unsigned ready_fell_cycle = 0;
    longint unsigned ready_rose_cycle = 0;
    realtime ready_rose_at = 0.0;
    realtime ready_rose_after = 0.0;
    realtime clk_edge_at = 0.0;
    realtime clk_edge_before = 0.0;
    logic ready_then = 1'b0;

    always @(posedge clk) begin
        clk_edge_before = clk_edge_at;
        clk_edge_at = $realtime;
    end

    always @(negedge clk) begin
        if (ready_then === 1'b1 && vtx_ready !== 1'b1)
            ready_fell_cycle = clk_cycles;
        if (ready_then !== 1'b1 && vtx_ready === 1'b1) begin
            ready_rose_cycle = clk_cycles;
            ready_rose_at = clk_edge_at;
            ready_rose_after = clk_edge_before;
        end
        ready_then = vtx_ready;
    end

    // Length of a run from that fall to that rise, measured on the runs with
    // one faulty SRAM
    longint unsigned bist_cycles = 0;
    longint unsigned last_bist_cycles = 0;

    function automatic logic [7:0] fail_parts(logic [31:0] fail_sram);
        logic [7:0] parts;
        for (int p = 0; p < 8; p++)
            parts[p] = |fail_sram[4 * p +: 4];
        return parts;
    endfunction

    // Reads of STATUS and BIST_FAIL_SRAM while one MBIST runs and ends
    typedef struct {
        logic [11:0] address;
        logic [31:0] value;
        bit result;
        bit running;
        int waits;
        realtime setup_at;
        realtime done_at;
        int unsigned snapshot;
        realtime hold_at;
        realtime load_at;
    } bist_read_t;

    string bist_what = "";
    logic [31:0] bist_expected = '0;
    realtime bist_end_before = 0.0;
    bit bist_result_read = 1'b0;
    bist_read_t bist_reads [$];
    bit paired_snapshots [int unsigned];

    // Registers read from a snapshot whose refresh began before the end of
    // MBIST and completed after it, as the probe saw them (bit 0 STATUS, bit
    // 1 BIST_FAIL_SRAM)
    logic [1:0] probe_overlap = '0;

    function automatic void begin_bist_reads(string what, logic [31:0] expected);
        bist_what = what;
        bist_expected = expected;
        bist_end_before = top_gate_probe_pkg::bist_end_at;
        bist_result_read = 1'b0;
        bist_reads.delete();
    endfunction

    function automatic string register_name(logic [11:0] address);
        return address == REG_STATUS ? "STATUS" : "BIST_FAIL_SRAM";
    endfunction

    function automatic void check_snapshot_pair(bist_read_t first, bist_read_t second);
        logic [31:0] status_value;
        logic [31:0] sram_value;
        status_value = first.address == REG_STATUS ? first.value : second.value;
        sram_value = first.address == REG_STATUS ? second.value : first.value;
        paired_snapshots[first.snapshot] = 1'b1;
        if (status_value[23:16] !== fail_parts(sram_value) || status_value[STATUS_BIST_FAIL] !== (sram_value != 32'd0))
            fail($sformatf("%s: snapshot %0d holds STATUS %h and BIST_FAIL_SRAM %h", bist_what, first.snapshot,
                           status_value, sram_value));
    endfunction

    // Every read shows either the running MBIST (BIST_RUNNING and no result)
    // or its whole result, and none shows the running MBIST once one has
    // shown the result. With the probe, each read shows the core as it was
    // when the hold copy of its snapshot was loaded, and STATUS and
    // BIST_FAIL_SRAM from one snapshot agree.
    task automatic bist_read(input logic [11:0] address, output logic [31:0] value);
        bit error;
        int waits;
        bit ended;
        bist_read_t read;
        string name;

        name = register_name(address);
        apb_access(0, address, 32'd0, value, error, waits);
        if (error) begin
            fail($sformatf("%s: %s read ended with pslverr", bist_what, name));
            return;
        end
        read.address = address;
        read.value = value;
        read.waits = waits;
        read.setup_at = apb_reply_setup_at;
        read.done_at = apb_reply_done_at;
        read.snapshot = apb_reply_snapshot;
        read.hold_at = apb_reply_hold_at;
        read.load_at = apb_reply_load_at;
        if (address == REG_STATUS) begin
            read.result = value[STATUS_BIST_RUNNING] === 1'b0 && value[STATUS_BIST_DONE] === 1'b1
                          && value[STATUS_BIST_FAIL] === (bist_expected != 32'd0)
                          && value[23:16] === fail_parts(bist_expected);
            read.running = value[STATUS_BIST_RUNNING] === 1'b1 && value[STATUS_BIST_DONE] === 1'b0
                           && value[STATUS_BIST_FAIL] === 1'b0 && value[23:16] === 8'd0;
        end else begin
            read.result = value === bist_expected;
            read.running = value === 32'd0;
        end

        if (!read.result && !read.running)
            fail($sformatf("%s: %s read %h, neither the running MBIST nor its result (BIST_FAIL_SRAM %h)", bist_what,
                           name, value, bist_expected));
        else if (!read.result && bist_result_read)
            fail($sformatf("%s: %s read %h, the running MBIST, after a read had shown its result", bist_what, name,
                           value));
        if (read.result && !read.running)
            bist_result_read = 1'b1;

        // Against the core
        if (probe_bound) begin
            ended = top_gate_probe_pkg::bist_end_at != bist_end_before && top_gate_probe_pkg::bist_end_at < read.hold_at;
            if (ended && !read.result)
                fail($sformatf("%s: %s read %h from snapshot %0d, whose hold copy was loaded at %0.1f ns, after the end of MBIST at %0.1f ns",
                               bist_what, name, value, read.snapshot, read.hold_at, top_gate_probe_pkg::bist_end_at));
            if (!ended && !read.running)
                fail($sformatf("%s: %s read %h from snapshot %0d, whose hold copy was loaded at %0.1f ns, at or before the end of MBIST",
                               bist_what, name, value, read.snapshot, read.hold_at));
            if (top_gate_probe_pkg::bist_end_at != bist_end_before && read.hold_at <= top_gate_probe_pkg::bist_end_at
                && top_gate_probe_pkg::bist_end_at < read.load_at)
                probe_overlap[address == REG_STATUS ? 0 : 1] = 1'b1;
            foreach (bist_reads[i])
                if (bist_reads[i].snapshot == read.snapshot && bist_reads[i].address != address)
                    check_snapshot_pair(bist_reads[i], read);
        end
        bist_reads.push_back(read);
    endtask

    // One MBIST on the idle core. The first beat of phase is offered at once
    // when phase is 0 or more, and a second BIST_START is written while it
    // runs when refuse_while_running is set.
    task automatic run_bist(input string what, input logic [31:0] fail_sram, input int phase = -1,
                            input bit refuse_while_running = 1'b0);
        logic [31:0] value;
        bit error;
        int waits;
        realtime started;
        realtime running_seen;
        bit refused;
        longint unsigned start_cycle;
        longint unsigned rose;
        longint unsigned fell;

        start_cycle = clk_cycles;
        apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
        started = $realtime;
        rose = ready_rose_cycle;
        fell = ready_fell_cycle;
        ready_high_at = 0.0;
        mbist_watch = 1'b1;
        if (error)
            fail($sformatf("%s: BIST_START on the idle core was refused", what));
        if (phase >= 0)
            start_stream(phase, meta[phase][META_BEATS]);

        // STATUS may still show the previous run until the next refresh
        wait_pclk(17);
        begin_bist_reads(what, fail_sram);
        running_seen = 0.0;
        refused = 1'b0;
        bist_read(REG_STATUS, status);
        for (int polls = 0; status[STATUS_BIST_DONE] !== 1'b1; polls++) begin
            if (status[STATUS_BIST_RUNNING])
                running_seen = $realtime;
            if (polls > 4 * POLL_LIMIT) begin
                fail($sformatf("%s: MBIST not done after %0d reads (STATUS %h)", what, polls, status));
                finish_run();
            end

            // A start while MBIST runs is refused and leaves the run going
            if (refuse_while_running && !refused && status[STATUS_BIST_RUNNING]) begin
                refused = 1'b1;
                apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
                if (!error)
                    fail($sformatf("%s: BIST_START while MBIST ran was not refused", what));
                bist_read(REG_STATUS, status);
                if (!status[STATUS_BIST_REFUSED])
                    fail($sformatf("%s: BIST_REFUSED not set after a refusal (STATUS %h)", what, status));
                if (status[STATUS_BIST_DONE])
                    fail($sformatf("%s: MBIST was done before the second start was decided", what));
                continue;
            end
            bist_read(REG_FAIL_SRAM, value);
            bist_read(REG_STATUS, status);
        end
        mbist_watch = 1'b0;

        // Result
        if (status[STATUS_BIST_FAIL] !== (fail_sram != 32'd0) || status[23:16] !== fail_parts(fail_sram)
            || status[STATUS_BIST_RUNNING] || status[STATUS_BIST_REFUSED] !== refused)
            fail($sformatf("%s: STATUS after MBIST %h, expected BIST_FAIL_PART %h", what, status, fail_parts(fail_sram)));
        if (refuse_while_running && !refused)
            fail($sformatf("%s: BIST_RUNNING never read as set, so the second start went untested", what));
        bist_read(REG_FAIL_SRAM, value);
        if (value !== fail_sram)
            fail($sformatf("%s: BIST_FAIL_SRAM after MBIST %h, expected %h", what, value, fail_sram));

        // vtx_ready stays low while MBIST is known to run
        if (running_seen == 0.0)
            fail($sformatf("%s: BIST_RUNNING never read as set, so vtx_ready went unchecked", what));
        else if (ready_high_at != 0.0 && ready_high_at < running_seen - SNAPSHOT_AGE_NS)
            fail($sformatf("%s: vtx_ready high at %0.1f ns, while MBIST ran until at least %0.1f ns", what, ready_high_at,
                           running_seen - SNAPSHOT_AGE_NS));
        last_bist_cycles = rose > start_cycle && fell > rose && ready_rose_cycle > fell ? ready_rose_cycle - fell : 0;
        $display("%s: started at %0.1f ns, read as running at %0.1f ns, vtx_ready high at %0.1f ns, STATUS %h, BIST_FAIL_SRAM %h, %0d cycles",
                 what, started, running_seen, ready_high_at, status, value, last_bist_cycles);
    endtask

    // One stuck bit in each SRAM of partition 5 in turn, each run on its own.
    // These runs also measure the length of MBIST for the runs below, each
    // from a closed gate, where vtx_ready rises at the wake and then falls.
    task automatic bist_each_sram();
        localparam int PART = 5;
        static int addresses [4] = '{3, 255, 0, 63};
        static int bits [4] = '{100, 127, 63, 0};
        static bit values [4] = '{1'b0, 1'b1, 1'b0, 1'b1};
        static string names [4] = '{"list0", "list1", "cov0", "cov1"};
        logic [31:0] srams;

        for (int s = 0; s < 4; s++) begin
            srams = 32'd1 << (4 * PART + s);
            wait_gate_closed($sformatf("before MBIST of %s", names[s]));
            set_fault_srams(FAULT_STUCK, srams, addresses[s], bits[s], values[s]);
            run_bist($sformatf("MBIST with a stuck bit in %s of partition %0d", names[s], PART), srams);
            if (last_bist_cycles == 0)
                fail($sformatf("MBIST of %s: vtx_ready did not fall at the start and rise at the end", names[s]));
            else if (bist_cycles != 0 && last_bist_cycles != bist_cycles)
                fail($sformatf("MBIST of %s took %0d cycles, the one before %0d", names[s], last_bist_cycles,
                               bist_cycles));
            bist_cycles = last_bist_cycles;
        end
        clear_faults();
    endtask

    // One MBIST whose end meets a snapshot refresh. A CLEAR written lead core
    // cycles before the end makes the snapshot stale, and the refresh behind
    // it loads the hold copy at the seventh core edge after the CLEAR, about
    // 33 ns after it at the nominal clock. The pclk side of the refresh takes
    // another 20 to 30 ns.
    // With slow set, the core clock runs at BIST_SLOW_PERIOD_NS from just
    // before the CLEAR, and the reads start in the pclk cycle after the end.
    // The pclk side of a refresh then fits between two core edges, so a read
    // that completes before the first core edge after the end can only come
    // from a hold copy loaded at or before the end. The ports show this
    // without the probe.
    // At the nominal clock the reads start right after the CLEAR, and the
    // second of them waits for the refresh across which MBIST ends.
    localparam real BIST_SLOW_PERIOD_NS = 200.0;
    localparam int NOMINAL_LEAD = 62;

    task automatic bist_refresh_trial(input int lead, input logic [11:0] first_register, input logic [31:0] fail_sram,
                                      input bit slow, output logic [1:0] overlap);
        string what;
        string clock_name;
        logic [31:0] value;
        logic [11:0] address;
        bit error;
        int waits;
        longint unsigned start_cycle;
        longint unsigned end_cycle;
        real nominal_ns;
        bit status_result;
        bit sram_result;

        clock_name = slow ? "slow" : "nominal";
        what = $sformatf("MBIST ending %0d cycles after a CLEAR at the %s clock, %s read first", lead, clock_name,
                         register_name(first_register));
        wait_core_idle(what);
        wait_gate_closed(what);
        set_fault_srams(FAULT_STUCK, fail_sram, 21, 44, 1'b1);
        start_cycle = clk_cycles;
        apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
        if (error || ready_rose_cycle <= start_cycle || ready_fell_cycle <= ready_rose_cycle || bist_cycles == 0) begin
            fail($sformatf("%s: BIST_START refused (%0d), or no rise and fall of vtx_ready or run length to time the end",
                           what, error));
            finish_run();
        end
        end_cycle = ready_fell_cycle + bist_cycles - 1;

        // CLEAR
        nominal_ns = period_ns;
        while (clk_cycles < end_cycle - lead - 2)
            @(negedge clk);
        if (slow)
            period_ns = BIST_SLOW_PERIOD_NS;
        while (clk_cycles < end_cycle - lead)
            @(negedge clk);
        apb_write(REG_CTRL, CTRL_CLEAR);
        if (slow) begin
            while (clk_cycles < end_cycle - 1)
                @(negedge clk);
            @(posedge clk);
        end

        // Reads in turn until both show the result
        begin_bist_reads(what, fail_sram);
        status_result = 1'b0;
        sram_result = 1'b0;
        for (int i = 0; !(status_result && sram_result); i++) begin
            if (i == 40) begin
                fail($sformatf("%s: the result not read after %0d reads", what, i));
                break;
            end
            address = (i % 2 == 0) == (first_register == REG_FAIL_SRAM) ? REG_FAIL_SRAM : REG_STATUS;
            bist_read(address, value);
            if (bist_reads[$].result && address == REG_STATUS)
                status_result = 1'b1;
            if (bist_reads[$].result && address == REG_FAIL_SRAM)
                sram_result = 1'b1;
        end
        while (clk_cycles <= end_cycle + 1)
            @(negedge clk);
        @(negedge clk);
        period_ns = nominal_ns;

        // The end as vtx_ready shows it, and as the probe saw it in the core
        if (ready_rose_cycle != end_cycle + 1)
            fail($sformatf("%s: vtx_ready rose at edge %0d, and the run length gave %0d", what, ready_rose_cycle,
                           end_cycle + 1));
        if (probe_bound && top_gate_probe_pkg::bist_end_at != ready_rose_after)
            fail($sformatf("%s: MBIST ended at %0.1f ns in the core, and vtx_ready rose after the edge at %0.1f ns", what,
                           top_gate_probe_pkg::bist_end_at, ready_rose_after));

        // At the slow clock, reads before the first core edge after the end.
        // One that waited and was set up after the end was served by a
        // refresh that completed after the end, so the end fell inside it.
        overlap = '0;
        foreach (bist_reads[i]) begin
            if (!slow || bist_reads[i].done_at >= ready_rose_at)
                continue;
            if (!bist_reads[i].running)
                fail($sformatf("%s: %s read %h at %0.1f ns, before the first core edge after the end at %0.1f ns, so from a hold copy loaded at or before the end",
                               what, register_name(bist_reads[i].address), bist_reads[i].value, bist_reads[i].done_at,
                               ready_rose_after));
            else if (bist_reads[i].waits > 0 && bist_reads[i].setup_at > ready_rose_after)
                overlap[bist_reads[i].address == REG_STATUS ? 0 : 1] = 1'b1;
        end
        foreach (bist_reads[i])
            $display("  %s %h, set up at %0.1f ns, %0d wait states, done at %0.1f ns, snapshot %0d (hold %0.1f ns, load %0.1f ns)",
                     register_name(bist_reads[i].address), bist_reads[i].value, bist_reads[i].setup_at,
                     bist_reads[i].waits, bist_reads[i].done_at, bist_reads[i].snapshot, bist_reads[i].hold_at,
                     bist_reads[i].load_at);
        if (slow)
            $display("%s: ended at %0.1f ns, %0d reads, %0d of them from a refresh across the end", what,
                     ready_rose_after, bist_reads.size(), overlap[0] + overlap[1]);
        else
            $display("%s: ended at %0.1f ns, %0d reads", what, ready_rose_after, bist_reads.size());

        // The CLEAR emptied every counter
        poll_status(STATUS_CLEAR_PENDING, 0, what);
        clear_expected_counts();
        foreach (stall_count[lane])
            stall_count[lane] = 0;
        clear_faults();
    endtask

    // presetn alone twice in one MBIST: briefly while it runs, after which
    // BIST_FAIL_SRAM reads 0, and from the second half of the run until after
    // its end, after which it reads the result. The read in the first pclk
    // cycle after each reset waits for a refresh. The first reset comes
    // after the stuck bit has been found, which the partitions know and the
    // register must not show yet.
    task automatic bist_apb_resets(input logic [31:0] fail_sram);
        logic [31:0] value;
        bit error;
        int waits;
        longint unsigned start_cycle;
        longint unsigned fell;

        wait_core_idle("MBIST across presetn");
        wait_gate_closed("MBIST across presetn");
        set_fault_srams(FAULT_STUCK, fail_sram, 9, 30, 1'b0);
        start_cycle = clk_cycles;
        apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
        fell = ready_fell_cycle;
        if (error || ready_rose_cycle <= start_cycle || fell <= ready_rose_cycle) begin
            fail($sformatf("MBIST across presetn: BIST_START refused (%0d), or no rise and fall of vtx_ready", error));
            finish_run();
        end
        wait_pclk(120);
        assert_apb_reset();
        wait_pclk(5);
        release_apb_reset_with_read(REG_FAIL_SRAM, value, error, waits);
        if (error || waits == 0 || value !== 32'd0)
            fail($sformatf("BIST_FAIL_SRAM right after presetn in mid-MBIST: %h (pslverr %0d, %0d wait states), expected 0 after a wait",
                           value, error, waits));
        $display("read after presetn in mid-MBIST: %0d wait states, BIST_FAIL_SRAM %h", waits, value);
        apb_read(REG_STATUS, value);
        if (value[STATUS_BIST_RUNNING] !== 1'b1 || value[STATUS_BIST_DONE] !== 1'b0)
            fail($sformatf("STATUS after presetn in mid-MBIST: %h, MBIST not running", value));

        wait_pclk(10);
        assert_apb_reset();
        for (int cycles = 0; ready_rose_cycle <= fell; cycles++) begin
            if (cycles > STALL_LIMIT) begin
                fail("MBIST across presetn: vtx_ready did not rise after the run");
                finish_run();
            end
            @(negedge clk);
        end
        wait_pclk(10);
        release_apb_reset_with_read(REG_FAIL_SRAM, value, error, waits);
        if (error || waits == 0 || value !== fail_sram)
            fail($sformatf("BIST_FAIL_SRAM right after a presetn held across the end of MBIST: %h (pslverr %0d, %0d wait states), expected %h after a wait",
                           value, error, waits, fail_sram));
        $display("read after presetn across the end of MBIST: %0d wait states, BIST_FAIL_SRAM %h", waits, value);
        apb_read(REG_STATUS, value);
        if (value[STATUS_BIST_RUNNING] !== 1'b0 || value[STATUS_BIST_DONE] !== 1'b1 || value[STATUS_BIST_FAIL] !== 1'b1
            || value[23:16] !== fail_parts(fail_sram))
            fail($sformatf("STATUS after a presetn held across the end of MBIST: %h, expected BIST_FAIL_PART %h", value,
                           fail_parts(fail_sram)));
        clear_faults();
    endtask

    // rst_n alone while MBIST runs stops the run. BIST_FAIL_SRAM answers
    // pslverr until the core is out of reset as pclk sees it, in the first
    // cycle after the reset too, and then reads 0 with no run done.
    task automatic bist_core_reset(input logic [31:0] fail_sram);
        logic [31:0] value;
        bit error;
        int waits;

        wait_core_idle("MBIST cut by rst_n");
        set_fault_srams(FAULT_STUCK, fail_sram, 50, 7, 1'b1);
        apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
        if (error)
            fail("MBIST cut by rst_n: BIST_START on the idle core was refused");
        wait_pclk(60);
        assert_core_reset();
        wait_pclk(4);
        expect_error(0, REG_FAIL_SRAM, "BIST_FAIL_SRAM during rst_n in mid-MBIST");
        expect_error(0, REG_STATUS, "STATUS during rst_n in mid-MBIST");
        wait_clk(100);
        clear_expected_counts();
        @(negedge clk);
        rst_n = 1'b1;
        apb_access(0, REG_FAIL_SRAM, 32'd0, value, error, waits);
        if (!error || value !== 32'd0)
            fail($sformatf("BIST_FAIL_SRAM in the first cycle after rst_n: %h with pslverr %0d, expected pslverr", value,
                           error));
        wait_core_up("MBIST cut by rst_n");
        wait_core_idle("MBIST cut by rst_n");
        expect_register(REG_FAIL_SRAM, 32'd0, "BIST_FAIL_SRAM after MBIST cut by rst_n");
        apb_read(REG_STATUS, value);
        if (value[STATUS_BIST_RUNNING] !== 1'b0 || value[STATUS_BIST_DONE] !== 1'b0 || value[STATUS_BIST_FAIL] !== 1'b0
            || value[23:16] !== 8'd0)
            fail($sformatf("STATUS after MBIST cut by rst_n: %h", value));
        clear_faults();
    endtask

    task automatic run_mbist();
        logic [31:0] value;
        logic [1:0] overlap;
        logic [1:0] overlaps;
        bit error;
        int waits;

        // Refused while traffic is in flight, with no run before it
        begin_phase(0);
        start_stream(0, meta[0][META_BEATS]);
        while (vtx_accepted < meta[0][META_BEATS] / 2)
            @(negedge clk);
        apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
        if (!error)
            fail("BIST_START during traffic was not refused");
        if (tiles_done())
            fail("phase 0 finished before BIST_START was decided, so the refusal was not tested");
        apb_read(REG_STATUS, value);
        if (!value[STATUS_BIST_REFUSED])
            fail($sformatf("BIST_REFUSED not set after a refusal (STATUS %h)", value));
        expect_register(REG_FAIL_SRAM, 32'd0, "BIST_FAIL_SRAM after a refusal with no run before it");
        end_phase(0);

        // Both list SRAMs of partition 2 with one bit stuck at 1
        set_fault(FAULT_STUCK, MEMORY_LIST, 2, 100, 37, 1'b1);
        run_bist("MBIST with a stuck bit", 32'h0000_0300, -1, 1'b1);

        // Coverage SRAMs where a write of 1 at word 10 sets the same bit of
        // word 9, in every partition, so that every MBIST sequencer must find
        // it. Only a descending element does.
        set_fault(FAULT_COUPLING, MEMORY_COV, EVERY_PART, 10, 21);
        run_bist("MBIST with a coupling fault", 32'hCCCC_CCCC);

        // List SRAMs whose word 0 keeps a 1 against a write of 0, in every
        // partition. Word 0 is where every ascending element starts, so this
        // checks those starts.
        set_fault(FAULT_TRANSITION, MEMORY_LIST, EVERY_PART, 0, 90);
        run_bist("MBIST with a transition fault", 32'h3333_3333);

        bist_each_sram();

        // cov1 of partition 0 and list0 of partition 6 at once
        set_fault_srams(FAULT_STUCK, 32'h0100_0008, 40, 50, 1'b1);
        run_bist("MBIST with stuck bits in two partitions", 32'h0100_0008);
        clear_faults();

        // A BIST_START refused against traffic leaves the last result
        begin_phase(0);
        start_stream(0, meta[0][META_BEATS]);
        while (vtx_accepted < meta[0][META_BEATS] / 2)
            @(negedge clk);
        apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
        if (!error)
            fail("BIST_START during traffic after MBIST was not refused");
        if (tiles_done())
            fail("phase 0 finished before the second BIST_START was decided, so the refusal was not tested");
        apb_read(REG_STATUS, value);
        if (value[STATUS_BIST_REFUSED] !== 1'b1 || value[STATUS_BIST_DONE] !== 1'b1 || value[STATUS_BIST_FAIL] !== 1'b1
            || value[23:16] !== fail_parts(32'h0100_0008))
            fail($sformatf("STATUS after a refused BIST_START: %h, expected the last result", value));
        expect_register(REG_FAIL_SRAM, 32'h0100_0008, "BIST_FAIL_SRAM after a refused BIST_START");
        end_phase(0);

        // CLEAR leaves the result
        apb_write(REG_CTRL, CTRL_CLEAR);
        poll_status(STATUS_CLEAR_PENDING, 0, "CLEAR after MBIST");
        clear_expected_counts();
        foreach (stall_count[lane])
            stall_count[lane] = 0;
        wait_pclk(20);
        bist_what = "CLEAR after MBIST";
        bist_read(REG_FAIL_SRAM, value);
        bist_read(REG_STATUS, value);
        expect_register(REG_FAIL_SRAM, 32'h0100_0008, "BIST_FAIL_SRAM after CLEAR");

        // MBIST ending in a snapshot refresh, at the slow and the nominal clock
        overlaps = '0;
        probe_overlap = '0;
        bist_refresh_trial(8, REG_FAIL_SRAM, 32'h0800_0010, 1'b1, overlap);
        overlaps |= overlap;
        bist_refresh_trial(7, REG_FAIL_SRAM, 32'h0004_2000, 1'b1, overlap);
        overlaps |= overlap;
        bist_refresh_trial(7, REG_STATUS, 32'h0004_2000, 1'b1, overlap);
        overlaps |= overlap;
        bist_refresh_trial(6, REG_FAIL_SRAM, 32'h1000_0008, 1'b1, overlap);
        overlaps |= overlap;
        if (overlaps != 2'b11)
            fail($sformatf("MBIST ending in a refresh: no read of %s was served by a refresh that the end fell into",
                           register_name(overlaps[1] ? REG_STATUS : REG_FAIL_SRAM)));
        if (probe_bound && probe_overlap != 2'b11)
            fail($sformatf("MBIST ending in a refresh at the slow clock: the probe saw no read of %s from a refresh across the end",
                           register_name(probe_overlap[1] ? REG_STATUS : REG_FAIL_SRAM)));
        probe_overlap = '0;
        bist_refresh_trial(NOMINAL_LEAD, REG_STATUS, 32'h0000_0C00, 1'b0, overlap);
        bist_refresh_trial(NOMINAL_LEAD, REG_FAIL_SRAM, 32'h0000_0C00, 1'b0, overlap);
        if (probe_bound && probe_overlap != 2'b11)
            fail($sformatf("MBIST ending in a refresh at the nominal clock: the probe saw no read of %s from a refresh across the end",
                           register_name(probe_overlap[1] ? REG_STATUS : REG_FAIL_SRAM)));
        if (!probe_bound)
            $display("NOTE top gate probe not bound: reads around the end of MBIST are not held against the core");
        else
            $display("MBIST reads: STATUS and BIST_FAIL_SRAM read from each of %0d snapshots", paired_snapshots.size());

        bist_apb_resets(32'h0000_9000);

        // BIST_START cut by rst_n
        // The start is issued and the core goes into reset before it decides,
        // so the write ends with pslverr, as a table write against a pending
        // commit does. The reset clears the last result.
        fork
            apb_access(1, REG_CTRL, CTRL_BIST_START, value, error, waits);
            begin
                wait (apb_psel);
                rst_n = 1'b0;
            end
        join
        if (!error)
            fail("BIST_START cut by rst_n completed without pslverr");
        wait_clk(100);
        clear_expected_counts();
        @(negedge clk);
        rst_n = 1'b1;
        wait_core_up("BIST_START cut by rst_n");
        wait_core_idle("BIST_START cut by rst_n");
        $display("BIST_START cut by rst_n: pslverr %0d after %0d wait states, STATUS %h afterwards", error, waits, status);
        if (status[STATUS_BIST_DONE] !== 1'b0 || status[STATUS_BIST_FAIL] !== 1'b0 || status[23:16] !== 8'd0)
            fail($sformatf("STATUS after rst_n: %h, the last result not cleared", status));
        expect_register(REG_FAIL_SRAM, 32'd0, "BIST_FAIL_SRAM after rst_n");

        bist_core_reset(32'h0020_0001);

        // MBIST on a fault-free core, with phase 1 offered at once
        begin_phase(1);
        run_bist("MBIST", 32'd0, 1);
        end_phase(1);
    endtask

    // ------------------------------------------------------------------
    // Top clock gate

    // Longest wait for the gate to close after the last event: the 16-cycle
    // clk_en hold, the busy return, a snapshot refresh round trip and the
    // gate's own hold, with room to spare
    localparam int CLOSE_LIMIT = 3000;
    localparam int QUIET_CYCLES = 300;

    // A quarter period after the rising edge, where vtx_ready shows this
    // cycle's value and a beat offered now goes out on this cycle's falling edge
    task automatic next_cycle();
        @(posedge clk);
        #(period_ns / 4.0);
    endtask

    // Cycles in which vtx_ready is not low while the gate must stay closed
    bit closed_watch = 1'b0;
    int unsigned closed_ready_cycles = 0;

    always @(negedge clk)
        if (closed_watch && vtx_ready !== 1'b0)
            closed_ready_cycles++;

    task automatic watch_closed();
        closed_ready_cycles = 0;
        closed_watch = 1'b1;
    endtask

    task automatic check_closed(string what, longint unsigned edges_before);
        closed_watch = 1'b0;
        if (closed_ready_cycles != 0)
            fail($sformatf("%s: vtx_ready high in %0d cycles while the top clock gate had to stay closed", what,
                           closed_ready_cycles));
        if (probe_bound && top_gate_probe_pkg::core_edges != edges_before)
            fail($sformatf("%s: %0d core_clk edges while the top clock gate had to stay closed", what,
                           top_gate_probe_pkg::core_edges - edges_before));
    endtask

    // At idle vtx_ready is high exactly while the gate is open, so its fall
    // shows the gate closing. It must then stay closed.
    task automatic wait_gate_closed(string what);
        int cycles;
        longint unsigned edges;
        cycles = 0;
        next_cycle();
        while (vtx_ready !== 1'b0) begin
            if (++cycles > CLOSE_LIMIT) begin
                fail($sformatf("%s: top clock gate still open after %0d idle cycles", what, CLOSE_LIMIT));
                finish_run();
            end
            next_cycle();
        end
        if (probe_bound && top_gate_probe_pkg::open_now !== 1'b0)
            fail($sformatf("%s: vtx_ready low at idle with gate_open %b", what, top_gate_probe_pkg::open_now));
        edges = top_gate_probe_pkg::core_edges;
        watch_closed();
        repeat (QUIET_CYCLES)
            next_cycle();
        check_closed({what, ", idle"}, edges);
        if (probe_bound && top_gate_probe_pkg::enable_now !== 1'b0)
            fail($sformatf("%s: core_clock_enable %b at idle", what, top_gate_probe_pkg::enable_now));
        $display("%s: top clock gate closed after %0d cycles, at %0.1f ns", what, cycles, $realtime);
    endtask

    // A read of a fresh snapshot is served at once and leaves the core stopped
    task automatic quiet_read(input logic [11:0] address, input logic [31:0] expected, input string what);
        logic [31:0] value;
        bit error;
        int waits;
        longint unsigned edges;
        edges = top_gate_probe_pkg::core_edges;
        watch_closed();
        apb_access(0, address, 32'd0, value, error, waits);
        wait_pclk(2);
        check_closed({what, " read"}, edges);
        if (error || value !== expected)
            fail($sformatf("%s: read %h (pslverr %0d), expected %h", what, value, error, expected));
        if (waits != 0)
            fail($sformatf("%s: %0d wait states on a fresh snapshot", what, waits));
    endtask

    // Offers beat index on this cycle's falling edge
    function automatic void offer_now(int unsigned index);
        if (vtx_next != index)
            fail($sformatf("beat %0d offered out of turn, the link is at beat %0d", index, vtx_next));
        vtx_end = index + 1;
    endfunction

    task automatic wait_taken(input int unsigned count, input string what, output int cycles);
        cycles = 0;
        while (vtx_accepted < count) begin
            next_cycle();
            if (++cycles > STALL_LIMIT) begin
                fail($sformatf("%s: beat %0d not taken after %0d cycles", what, count - 1, STALL_LIMIT));
                finish_run();
            end
        end
    endtask

    // A beat offered to a stopped core in cycle k sees vtx_ready low in
    // cycle k + 1 and high in cycle k + 2, so it is taken at the third rising
    // edge. Call in cycle k + 1.
    function automatic void check_wake_ready(int cycle, string what);
        if (cycle == 1 && vtx_ready !== 1'b0)
            fail($sformatf("%s: vtx_ready %b in the cycle after a beat was offered to the stopped core", what,
                           vtx_ready));
        if (cycle == 2 && vtx_ready !== 1'b1)
            fail($sformatf("%s: vtx_ready %b two cycles after a beat was offered to the stopped core", what,
                           vtx_ready));
    endfunction

    // One beat offered with the gate closed and held until the link takes it
    task automatic send_across_wake(int unsigned index, string what);
        int cycles;
        wait_gate_closed({what, ", before"});
        next_cycle();
        offer_now(index);
        next_cycle();
        check_wake_ready(1, what);
        next_cycle();
        check_wake_ready(2, what);
        wait_taken(index + 1, what, cycles);
        $display("%s: beat %0d taken", what, index);
    endtask

    // Vertices offered around the cycle in which the gate closes. Each trial
    // opens a group, which wakes the core, and offers the first vertex of a
    // culled triangle some cycles after the open was taken. Even trials offer
    // it in the first cycle in which vtx_ready reads low, and odd trials a few
    // cycles before or after the cycle that the trial before them found. The
    // open follows a pclk edge, so that the refresh behind it starts at the
    // same point in every trial.
    task automatic run_close_sweep(int unsigned first);
        static int offsets [6] = '{-1, 1, -2, 2, -3, 0};
        int unsigned trials;
        int unsigned index;
        int cycles;
        int found;
        int target;
        int count;
        logic [31:0] culled;
        logic ready_before;
        logic ready_now;
        longint unsigned edges_before;
        longint unsigned edges_now;
        int high_offers;
        int first_low_offers;
        int low_offers;
        int closing_offers;
        string what;

        trials = (meta[2][META_BEATS] - 1 - first) / 4;
        for (int i = first; i < meta[2][META_BEATS] - 1; i++)
            if (beats[2][i][63:62] != ((i - first) % 4 == 0 ? 2'd1 : 2'd0)) begin
                fail($sformatf("phase 2 beat %0d does not fit the closing trials", i));
                finish_run();
            end

        wait_gate_closed("closing trials");
        apb_read(REG_CULLED, culled);
        high_offers = 0;
        first_low_offers = 0;
        low_offers = 0;
        closing_offers = 0;
        found = 0;
        index = first;
        for (int trial = 0; trial < trials; trial++) begin
            what = $sformatf("closing trial %0d", trial);
            @(posedge pclk);
            next_cycle();
            offer_now(index);
            wait_taken(index + 1, what, cycles);

            // The vertex
            target = trial % 2 == 0 ? CLOSE_LIMIT : found + offsets[(trial / 2) % 6];
            ready_before = 1'b1;
            edges_before = top_gate_probe_pkg::core_edges;
            count = 0;
            next_cycle();
            while (!(trial % 2 == 0 && vtx_ready === 1'b0) && count < target) begin
                ready_before = vtx_ready;
                edges_before = top_gate_probe_pkg::core_edges;
                next_cycle();
                count++;
            end
            ready_now = vtx_ready;
            edges_now = top_gate_probe_pkg::core_edges;
            if (trial % 2 == 0 && ready_now !== 1'b0) begin
                fail($sformatf("%s: vtx_ready still high %0d cycles after the open", what, count));
                finish_run();
            end
            offer_now(index + 1);
            if (trial % 2 == 0)
                found = count;

            // What the cycle of the offer was. With the probe, the closing
            // cycle is the one whose opening edge reached core_clk and whose
            // closing edge does not.
            if (ready_now === 1'b1)
                high_offers++;
            else if (ready_before === 1'b1)
                first_low_offers++;
            else
                low_offers++;
            next_cycle();
            if (probe_bound && edges_now != edges_before && top_gate_probe_pkg::core_edges == edges_now)
                closing_offers++;
            if (ready_now === 1'b0) begin
                check_wake_ready(1, what);
                next_cycle();
                check_wake_ready(2, what);
            end
            $display("%s: vertex offered %0d cycles after the open, vtx_ready %b then %b", what, count,
                     ready_before, ready_now);

            // The rest of the triangle, then the count with the gate closed
            vtx_end = index + 4;
            wait_taken(index + 4, what, cycles);
            wait_gate_closed(what);
            quiet_read(REG_CULLED, culled + trial + 1, {what, " CULLED"});
            index += 4;
        end

        $display("closing trials: %0d offers with vtx_ready high, %0d in its first low cycle, %0d later, %0d in the probe's closing cycle",
                 high_offers, first_low_offers, low_offers, closing_offers);
        if (high_offers == 0 || first_low_offers == 0 || low_offers == 0)
            fail("closing trials: the offers did not cover the cycles before, at and after the close");
        if (probe_bound && closing_offers == 0)
            fail("closing trials: no vertex was offered in the cycle whose closing edge the gate held back");
    endtask

    // rst_n alone with the gate closed. The reset itself has to open it, or
    // the core's synchronous resets never see an edge.
    task automatic core_reset_closed(string what);
        longint unsigned edges;
        wait_gate_closed({"before ", what});
        assert_core_reset();
        edges = top_gate_probe_pkg::core_edges;
        wait_pclk(4);
        expect_error(0, REG_TRIANGLES, {"core register during ", what});
        wait_clk(100);
        if (probe_bound && top_gate_probe_pkg::core_edges - edges < 100)
            fail($sformatf("%s: only %0d core_clk edges in the first 100 cycles or more of the reset", what,
                           top_gate_probe_pkg::core_edges - edges));
        clear_expected_counts();
    endtask

    // Twice: first with only an APB read after the reset, then with phase 3
    // offered from the first cycle after it
    task automatic core_resets_closed();
        logic [31:0] value;
        bit error;
        int waits;

        core_reset_closed("rst_n alone");
        @(negedge clk);
        rst_n = 1'b1;
        apb_access(0, REG_TRIANGLES, 32'd0, value, error, waits);
        if (value !== 32'd0)
            fail($sformatf("TRIANGLES read right after rst_n alone with the gate closed: %0d (pslverr %0d)", value,
                           error));
        $display("read after rst_n alone with the gate closed: pslverr %0d, %0d wait states, value %0d", error, waits,
                 value);
        wait_core_up("rst_n alone with the gate closed");
        check_counters("after rst_n alone with the gate closed");
        wait_gate_closed("after rst_n alone");

        core_reset_closed("rst_n alone before phase 3");
        queue_phase_tiles(3);
        add_phase_counts(3);
        @(negedge clk);
        vtx_phase = 3;
        vtx_next = 1;
        vtx_end = meta[3][META_BEATS];
        vtx_accepted = 0;
        vtx_data = beats[3][0];
        vtx_valid = 1'b1;
        vtx_ready_seen = 1'b0;
        rst_n = 1'b1;
        vtx_run = 1'b1;
        apb_access(0, REG_TRIANGLES, 32'd0, value, error, waits);
        if (error ? value !== 32'd0 : value > vtx_accepted / 3)
            fail($sformatf("TRIANGLES read right after rst_n with the gate closed: %0d (pslverr %0d) with %0d beats taken",
                           value, error, vtx_accepted));
        $display("read after rst_n and a vertex with the gate closed: pslverr %0d, %0d wait states, value %0d", error,
                 waits, value);
        end_phase(3);
    endtask

    // presetn alone with the gate closed. The read in the first pclk cycle
    // after it waits for a refresh, which must wake the core.
    task automatic apb_reset_closed();
        logic [31:0] value;
        bit error;
        int waits;
        longint unsigned edges;

        wait_gate_closed("before presetn");
        edges = top_gate_probe_pkg::core_edges;
        watch_closed();
        assert_apb_reset();
        wait_pclk(5);
        check_closed("presetn", edges);
        release_apb_reset_with_read(REG_TRIANGLES, value, error, waits);
        if (error || waits == 0 || value !== expected_counts[4])
            fail($sformatf("TRIANGLES right after presetn with the gate closed: %0d (pslverr %0d, %0d wait states), expected %0d",
                           value, error, waits, expected_counts[4]));
        $display("read after presetn with the gate closed: %0d wait states, value %0d", waits, value);
        apb_read(REG_STATUS, value);
        if (value[5:0] !== 6'd0 || value[STATUS_TABLE_VALID] !== 1'b1)
            fail($sformatf("STATUS after presetn with the gate closed: %h", value));
        wait_gate_closed("after presetn");
    endtask

    // CTRL writes about 1 us apart, each with the gate closed: COMMIT of the
    // table that is already valid, the same again, then CLEAR. The repeated
    // COMMIT changes no STATUS bit, so nothing but the handshake keeps the
    // core awake until its acknowledge has fallen.
    task automatic ctrl_writes_closed();
        static logic [31:0] writes [3] = '{CTRL_COMMIT, CTRL_COMMIT, CTRL_CLEAR};
        static int pending [3] = '{STATUS_COMMIT_PENDING, STATUS_COMMIT_PENDING, STATUS_CLEAR_PENDING};
        logic [31:0] unused;
        bit error;
        int waits;
        realtime last;
        string what;

        last = 0.0;
        for (int i = 0; i < 3; i++) begin
            what = $sformatf("CTRL write %0d at idle (%h)", i, writes[i]);
            wait_gate_closed({"before ", what});
            while ($realtime < last + 1000.0)
                @(negedge clk);
            if (vtx_ready !== 1'b0)
                fail($sformatf("%s: the top clock gate was open", what));
            last = $realtime;
            apb_access(1, REG_CTRL, writes[i], unused, error, waits);
            if (error)
                fail($sformatf("%s: pslverr", what));
            poll_status(pending[i], 0, what);
            $display("%s: %0d wait states", what, waits);
        end
        clear_expected_counts();
        foreach (stall_count[lane])
            stall_count[lane] = 0;
        wait_gate_closed("after the CTRL writes");
        check_counters("after CLEAR at idle");
    endtask

    // Lane 5 holds cov_ready low for 1,500 cycles in its tile of phase 3.
    // Its partition stays busy, so clk_en and the top's gate must stay up.
    task automatic lane_stall_closed();
        localparam int LANE = 5;
        localparam int STALL_CYCLES = 1500;
        longint unsigned started;
        int unsigned window;
        int unsigned open_cycles;

        wait_gate_closed("before the lane stall");
        stall_armed[LANE] = 1'b1;
        stall_word[LANE] = 10;
        stall_length[LANE] = STALL_CYCLES;
        queue_phase_tiles(3);
        add_phase_counts(3);
        start_stream(3, meta[3][META_BEATS]);
        for (int cycles = 0; stall_armed[LANE]; cycles++) begin
            if (cycles > STALL_LIMIT) begin
                fail("lane 5 never reached the stall word of its tile");
                finish_run();
            end
            @(negedge clk);
        end
        started = clk_cycles;
        wait_stream("phase 3 with lane 5 stalled");

        // The window leaves 200 cycles at either end of the stall
        while (clk_cycles < started + 200)
            next_cycle();
        window = 0;
        open_cycles = 0;
        while (clk_cycles < started + STALL_CYCLES - 200) begin
            next_cycle();
            window++;
            if (vtx_ready === 1'b1)
                open_cycles++;
        end
        if (window < STALL_CYCLES / 2)
            fail($sformatf("lane stall: only %0d cycles of the stall were left after the stream", window));
        if (open_cycles != window)
            fail($sformatf("vtx_ready low in %0d of %0d cycles while lane 5 held its partition busy",
                           window - open_cycles, window));
        if (tile_count[LANE] >= queue_length[LANE])
            fail("lane 5 had every tile before its stall ended");
        end_phase(3);
        if (stall_count[LANE] < STALL_CYCLES)
            fail($sformatf("lane 5 stalled only %0d cycles", stall_count[LANE]));
        wait_gate_closed("after the lane stall");
    endtask

    // test_mode forces the gate open. Phase 3 is sent again from idle, where
    // gate_open is low while the clock already runs.
    task automatic test_mode_closed();
        longint unsigned edges;
        int unsigned low;

        wait_gate_closed("before test_mode");
        @(negedge clk);
        test_mode = 1'b1;
        edges = top_gate_probe_pkg::core_edges;
        low = 0;
        for (int cycles = 0; cycles < 64; cycles++) begin
            next_cycle();
            if (top_gate_probe_pkg::enable_now === 1'b0)
                low++;
        end
        if (probe_bound && (top_gate_probe_pkg::core_edges - edges != 64 || low == 0))
            fail($sformatf("test_mode at idle: %0d core_clk edges in 64 cycles, enable low in %0d",
                           top_gate_probe_pkg::core_edges - edges, low));
        queue_phase_tiles(3);
        add_phase_counts(3);
        start_stream(3, meta[3][META_BEATS]);
        end_phase(3);
        test_mode_reset();
        @(negedge clk);
        test_mode = 1'b0;
        wait_gate_closed("after test_mode");
    endtask

    // rst_n alone in test mode, where both synchronizers pass it straight
    // through. The core and the partitions must still reset, and phase 3 sent
    // again checks the reload of the committed table and the clear.
    task automatic test_mode_reset();
        logic [31:0] value;
        bit error;
        int waits;

        assert_core_reset();
        wait_pclk(2);
        expect_error(0, REG_TRIANGLES, "core register during rst_n in test mode");
        expect_error(0, REG_STATUS, "STATUS during rst_n in test mode");
        wait_clk(100);
        clear_expected_counts();
        foreach (stall_count[lane])
            stall_count[lane] = 0;
        @(negedge clk);
        rst_n = 1'b1;
        apb_access(0, REG_TRIANGLES, 32'd0, value, error, waits);
        if (value !== 32'd0)
            fail($sformatf("TRIANGLES read right after rst_n in test mode: %0d (pslverr %0d)", value, error));
        $display("read after rst_n in test mode: pslverr %0d, %0d wait states, value %0d", error, waits, value);
        wait_core_up("rst_n in test mode");
        wait_core_idle("rst_n in test mode");
        check_counters("after rst_n in test mode");
        queue_phase_tiles(3);
        add_phase_counts(3);
        start_stream(3, meta[3][META_BEATS]);
        end_phase(3);
    endtask

    // scan_en alone also opens the gate. A netlist with its chains stitched
    // would shift, so this runs only where the probe can see core_clk.
    task automatic scan_enable_closed();
        longint unsigned edges;
        int unsigned low;

        if (!probe_bound) begin
            $display("NOTE scan_en case skipped: the top gate probe is not bound, and a gate-level netlist would shift");
            return;
        end
        wait_gate_closed("before scan_en");
        @(negedge clk);
        scan_en = 1'b1;
        edges = top_gate_probe_pkg::core_edges;
        low = 0;
        for (int cycles = 0; cycles < 64; cycles++) begin
            next_cycle();
            if (top_gate_probe_pkg::enable_now === 1'b0)
                low++;
        end
        @(negedge clk);
        scan_en = 1'b0;
        if (top_gate_probe_pkg::core_edges - edges < 64 || low == 0)
            fail($sformatf("scan_en at idle: %0d core_clk edges in 64 cycles, enable low in %0d",
                           top_gate_probe_pkg::core_edges - edges, low));
        wait_gate_closed("after scan_en");
    endtask

    task automatic run_top_gate();
        logic [31:0] value;
        int unsigned reserved;
        longint unsigned edges;

        if (!probe_bound)
            $display("NOTE top gate probe not bound: core_clk, gate_open and the lane clocks are not checked");

        // Closed at idle, and fresh reads leave it closed
        wait_gate_closed("idle after phase 1");
        quiet_read(REG_ERROR, 32'd0, "ERROR at idle");
        quiet_read(REG_TRIANGLES, expected_counts[4], "TRIANGLES at idle");
        apb_read(REG_STATUS, value);
        quiet_read(REG_STATUS, value, "STATUS at idle");
        if (value[STATUS_TABLE_VALID] !== 1'b0)
            fail($sformatf("STATUS %h: TABLE_VALID set before any commit", value));

        // Phase 2, with a vertex and then a close held across a wake, the
        // closing trials, and a reserved beat at idle. A partition holding
        // triangles keeps the gate open, so the close ends an empty group.
        begin_phase(2);
        start_stream(2, 1);
        wait_stream("phase 2 open");
        send_across_wake(1, "vertex held across a wake");
        vtx_end = after_close(2, 1) + 1;
        wait_stream("phase 2 group 0");
        send_across_wake(after_close(2, 2) - 1, "close held across a wake");
        run_close_sweep(after_close(2, 2));

        reserved = meta[2][META_BEATS] - 1;
        send_across_wake(reserved, "reserved beat at idle");
        wait_clk(200);
        apb_read(REG_ERROR, value);
        if (value !== {28'd0, expected_error})
            fail($sformatf("ERROR 200 cycles after a reserved beat at idle: %h, expected %h", value, expected_error));
        wait_gate_closed("after the reserved beat");
        quiet_read(REG_ERROR, {28'd0, expected_error}, "ERROR with the gate closed");
        end_phase(2);

        // COMMIT at idle, then rst_n alone, after which the core must reload
        // the committed table
        wait_gate_closed("before COMMIT");
        edges = top_gate_probe_pkg::core_edges;
        watch_closed();
        write_table(3, 0);
        check_closed("table writes", edges);
        commit_table("COMMIT at idle");
        wait_gate_closed("after COMMIT");
        apb_read(REG_STATUS, value);
        if (value[STATUS_TABLE_VALID] !== 1'b1)
            fail($sformatf("STATUS %h after COMMIT at idle: TABLE_VALID clear", value));
        core_resets_closed();

        apb_reset_closed();
        ctrl_writes_closed();

        // MBIST from idle with a stuck bit in cov1 of partition 5, and its
        // result read long after it with the gate closed
        wait_gate_closed("before MBIST");
        set_fault_srams(FAULT_STUCK, 32'h0080_0000, 17, 5, 1'b1);
        run_bist("MBIST at idle", 32'h0080_0000);
        clear_faults();
        wait_gate_closed("after MBIST");
        edges = top_gate_probe_pkg::core_edges;
        watch_closed();
        wait_clk(5000);
        check_closed("long after MBIST", edges);
        quiet_read(REG_STATUS, 32'h0020_00D8, "STATUS long after MBIST at idle");
        quiet_read(REG_FAIL_SRAM, 32'h0080_0000, "BIST_FAIL_SRAM long after MBIST at idle");

        lane_stall_closed();
        test_mode_closed();
        scan_enable_closed();
    endtask

    // ------------------------------------------------------------------
    // presetn after the last tile

    // The core clock runs slower than the nominal one here, so that a pclk
    // edge comes about every 1.25 clk cycles and a refresh cut by presetn
    // ends within a few clk cycles of the last clk_en falling. The period
    // gives the same crossings every 5 clk cycles.
    localparam real LAST_TILE_PERIOD_NS = 8.0;
    localparam real PCLK_PERIOD_NS = 10.0;
    localparam int LAST_TILE_BEATS = MAX_BEATS - 8;
    localparam int LAST_TILE_WAIT = 100;

    // The open of group (0, 0), one triangle in the tile of partition part
    // and the close. Die 0 must hold the identity.
    function automatic void stage_last_tile(int phase, int part);
        logic [23:0] x [3];
        logic [23:0] y [3];
        x = '{24'(1024 * part + 128), 24'(1024 * part + 640), 24'(1024 * part + 128)};
        y = '{24'd128, 24'd128, 24'd640};
        beats[phase][LAST_TILE_BEATS] = {2'd1, 62'd0};
        for (int i = 0; i < 3; i++)
            beats[phase][LAST_TILE_BEATS + 1 + i] = {2'd0, 3'd0, 11'd0, y[i], x[i]};
        beats[phase][LAST_TILE_BEATS + 4] = {2'd2, 62'd0};
    endfunction

    // Cycles after which a rising clk edge is again at the same distance
    // from the pclk edges
    function automatic int unsigned pclk_lockstep();
        real span;
        for (int n = 1; n < 100000; n++) begin
            span = n * period_ns / PCLK_PERIOD_NS;
            if (span - $floor(span) < 1.0e-4 || $ceil(span) - span < 1.0e-4)
                return n;
        end
        return 0;
    endfunction

    int unsigned lockstep_cycles = 0;
    longint unsigned lockstep_anchor = 0;

    // Lane part holds the last word of the tile for stall cycles, and presetn
    // is asserted before the rising pclk edge that follows the word by
    // pclk_edge edges. closed counts the cycles from the word until vtx_ready
    // falls, or is -1 if it stays high while presetn is held.
    task automatic last_tile_trial(input int phase, input int part, input int stall, input int pclk_edge,
                                   output int closed);
        int unsigned tiles [LANES];
        int unsigned cycles;
        longint unsigned last_word;

        // Closed, then in step with the anchor
        cycles = 0;
        next_cycle();
        while (vtx_ready !== 1'b0 || cycles < 20) begin
            cycles = vtx_ready === 1'b0 ? cycles + 1 : 0;
            next_cycle();
        end
        while ((clk_cycles - lockstep_anchor) % lockstep_cycles != 0)
            next_cycle();

        // The group
        stage_last_tile(phase, part);
        foreach (tiles[lane])
            tiles[lane] = tile_count[lane];
        stall_armed[part] = 1'b1;
        stall_word[part] = TILE_WORDS - 2;
        stall_length[part] = stall;
        @(negedge clk);
        vtx_phase = phase;
        vtx_next = LAST_TILE_BEATS;
        vtx_end = LAST_TILE_BEATS + 5;
        vtx_accepted = 0;
        vtx_run = 1'b1;
        while (tile_count[part] == tiles[part])
            @(posedge clk);
        last_word = clk_cycles;

        // presetn, held until the gate has closed
        repeat (pclk_edge)
            @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
        closed = -1;
        for (int i = 0; i < LAST_TILE_WAIT; i++) begin
            next_cycle();
            if (vtx_ready === 1'b0) begin
                closed = clk_cycles - last_word;
                break;
            end
        end
        wait_pclk(2);
        @(negedge pclk);
        presetn = 1'b1;
        wait_core_up("presetn after the last tile");
        vtx_run = 1'b0;

        // One tile a lane, blank but for lane part
        wait_clk(100);
        for (int lane = 0; lane < LANES; lane++) begin
            if (tile_count[lane] != tiles[lane] + 1)
                fail($sformatf("last tile in partition %0d: lane %0d took %0d tiles", part, lane,
                               tile_count[lane] - tiles[lane]));
            else if (tile_blank[lane][tiles[lane]] != (lane != part))
                fail($sformatf("last tile in partition %0d: lane %0d blank %0d", part, lane,
                               tile_blank[lane][tiles[lane]]));
            queue_length[lane] = tile_count[lane];
            checked[lane] = tile_count[lane];
        end
    endtask

    // presetn alone in the refresh after the last tile of a group. Partitions
    // 0 and 4 get the same triangle in turn, with the same crossings, and the
    // core clock must then stop after the same number of cycles.
    task automatic presetn_after_last_tile();
        real nominal_ns;
        int closed [2];
        int pairs;

        if (meta[3][META_BEATS] > LAST_TILE_BEATS) begin
            fail("phase 3 leaves no room for the last tile beats");
            return;
        end
        compare_on = 1'b0;
        apb_write(REG_TABLE + 12'h0, 32'd65536);
        apb_write(REG_TABLE + 12'h4, 32'd0);
        apb_write(REG_TABLE + 12'h8, 32'd0);
        apb_write(REG_TABLE + 12'hC, 32'd0);
        commit_table("identity for die 0");

        nominal_ns = period_ns;
        @(negedge clk);
        period_ns = LAST_TILE_PERIOD_NS;
        wait_clk(2);
        lockstep_cycles = pclk_lockstep();
        lockstep_anchor = clk_cycles;
        pairs = 0;
        for (int stall = 22; stall <= 24; stall++)
            for (int pclk_edge = 2; pclk_edge <= 4; pclk_edge++) begin
                last_tile_trial(3, 0, stall, pclk_edge, closed[0]);
                last_tile_trial(3, 4, stall, pclk_edge, closed[1]);
                $display("presetn after the last tile, stall %0d, pclk edge %0d: closed after %0d and %0d cycles",
                         stall, pclk_edge, closed[0], closed[1]);
                if (closed[0] != closed[1])
                    fail($sformatf("presetn after the last tile (stall %0d, pclk edge %0d): the core stopped %0d cycles after the last word of partition 0, and %0d after partition 4",
                                   stall, pclk_edge, closed[0], closed[1]));
                if (closed[0] >= 0)
                    pairs++;
            end
        if (pairs == 0)
            fail("presetn after the last tile: the core never stopped while presetn was held");
        @(negedge clk);
        period_ns = nominal_ns;
        compare_on = 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Die table shadow

    localparam int TILE_UNITS = 1024;
    localparam int BLOCK_COLS = 8;
    localparam int BLOCK_ROWS = 8;
    localparam int EXTENT_LIMIT = 16384;
    localparam logic [11:0] REG_OX_DIE1 = REG_TABLE + 12'h018;

    typedef logic [31:0] table_entry_t [4];

    // Active table that the commits so far must have left in the core
    int table_cos [8];
    int table_sin [8];
    int table_ox [8];
    int table_oy [8];

    function automatic void expect_identity_table();
        for (int die = 0; die < 8; die++) begin
            table_cos[die] = 65536;
            table_sin[die] = 0;
            table_ox[die] = 0;
            table_oy[die] = 0;
        end
    endfunction

    function automatic void expect_entry(int die, table_entry_t entry);
        table_cos[die] = $signed(table_readback(0, entry[0]));
        table_sin[die] = $signed(table_readback(1, entry[1]));
        table_ox[die] = $signed(table_readback(2, entry[2]));
        table_oy[die] = $signed(table_readback(3, entry[3]));
    endfunction

    // Reference transform and binning
    function automatic longint floor_div(longint value, longint divisor);
        if (value >= 0)
            return value / divisor;
        return -((divisor - 1 - value) / divisor);
    endfunction

    function automatic void panel_position(input int die, input int x, input int y, output longint panel_x,
                                           output longint panel_y);
        longint c;
        longint s;
        c = table_cos[die];
        s = table_sin[die];
        panel_x = ((c * x - s * y + 32768) >>> 16) + table_ox[die];
        panel_y = ((s * x + c * y + 32768) >>> 16) + table_oy[die];
    endfunction

    // A triangle of die in group (0, 0) under the expected table: whether it
    // is sent, and with count set its drop, cull or send and its blocks are
    // added to the expected counters
    function automatic bit expect_triangle(int die, int x [3], int y [3], bit count);
        longint panel_x [3];
        longint panel_y [3];
        longint x_min, x_max, y_min, y_max;
        longint area2;
        longint i_lo, i_hi, j_lo, j_hi;
        bit sent;

        for (int i = 0; i < 3; i++)
            panel_position(die, x[i], y[i], panel_x[i], panel_y[i]);
        x_min = panel_x[0];
        x_max = panel_x[0];
        y_min = panel_y[0];
        y_max = panel_y[0];
        for (int i = 1; i < 3; i++) begin
            if (panel_x[i] < x_min) x_min = panel_x[i];
            if (panel_x[i] > x_max) x_max = panel_x[i];
            if (panel_y[i] < y_min) y_min = panel_y[i];
            if (panel_y[i] > y_max) y_max = panel_y[i];
        end

        if (x_max - x_min > EXTENT_LIMIT || y_max - y_min > EXTENT_LIMIT) begin
            if (count) begin
                expected_counts[0]++;
                expected_error[0] = 1'b1;
            end
            return 0;
        end

        area2 = (panel_x[1] - panel_x[0]) * (panel_y[2] - panel_y[0])
                - (panel_y[1] - panel_y[0]) * (panel_x[2] - panel_x[0]);
        j_lo = -floor_div(8 - y_min, 16);
        j_hi = floor_div(y_max - 8, 16);
        if (j_lo < 0) j_lo = 0;
        if (j_hi > 63) j_hi = 63;
        sent = 1'b0;
        for (int p = 0; p < LANES; p++) begin
            if (x_max < TILE_UNITS * p || x_min > TILE_UNITS * p + TILE_UNITS - 1 || y_max < 0
                || y_min > TILE_UNITS - 1)
                continue;
            sent = 1'b1;
            i_lo = -floor_div(8 + TILE_UNITS * p - x_min, 16);
            i_hi = floor_div(x_max - TILE_UNITS * p - 8, 16);
            if (i_lo < 0) i_lo = 0;
            if (i_hi > 63) i_hi = 63;
            if (count && area2 != 0 && i_lo <= i_hi && j_lo <= j_hi)
                expected_blocks[p] += 32'((i_hi / BLOCK_COLS - i_lo / BLOCK_COLS + 1)
                                          * (j_hi / BLOCK_ROWS - j_lo / BLOCK_ROWS + 1));
        end
        if (count && sent)
            expected_counts[4]++;
        else if (count)
            expected_counts[3]++;
        return sent;
    endfunction

    // Beats for the vertex link driver, in phase 0 of the beat store
    int unsigned staged_beats = 0;
    int unsigned staged_groups = 0;

    function automatic void stage_beat(logic [63:0] beat);
        beats[0][staged_beats] = beat;
        staged_beats++;
    endfunction

    function automatic void stage_open();
        stage_beat({2'd1, 62'd0});
    endfunction

    function automatic void stage_close();
        stage_beat({2'd2, 62'd0});
        staged_groups++;
    endfunction

    function automatic void stage_triangle(int die, int x [3], int y [3]);
        for (int i = 0; i < 3; i++)
            stage_beat({2'd0, 3'(die), 11'd0, 24'(y[i]), 24'(x[i])});
        void'(expect_triangle(die, x, y, 1));
    endfunction

    function automatic void stage_point(int die, int x, int y);
        int xs [3];
        int ys [3];
        xs = '{x, x, x};
        ys = '{y, y, y};
        stage_triangle(die, xs, ys);
    endfunction

    function automatic bit point_sent(int die, int x, int y);
        int xs [3];
        int ys [3];
        xs = '{x, x, x};
        ys = '{y, y, y};
        return expect_triangle(die, xs, ys, 0);
    endfunction

    // Sends the staged groups and checks the counters once they are final
    task automatic send_staged(string what);
        logic [31:0] triangles;
        logic [31:0] culled;
        string blocks;

        compare_on = 1'b0;
        foreach (queue_length[lane])
            queue_length[lane] += staged_groups;
        start_stream(0, staged_beats);
        wait_stream(what);
        wait_tiles(what);
        wait_core_idle(what);
        check_counters(what);
        foreach (queue_length[lane]) begin
            if (tile_count[lane] != queue_length[lane])
                fail($sformatf("%s: lane %0d has %0d tiles, %0d expected", what, lane, tile_count[lane],
                               queue_length[lane]));
            checked[lane] = tile_count[lane];
        end

        apb_read(REG_TRIANGLES, triangles);
        apb_read(REG_CULLED, culled);
        blocks = "";
        foreach (read_blocks[p])
            blocks = {blocks, $sformatf(" %0d/%0d", read_blocks[p], expected_blocks[p])};
        $display("%s: TRIANGLES %0d/%0d, CULLED %0d/%0d, BLOCKS by partition%s (read/expected)", what, triangles,
                 expected_counts[4], culled, expected_counts[3], blocks);
        staged_beats = 0;
        staged_groups = 0;
    endtask

    task automatic write_entry(int die, table_entry_t entry);
        for (int i = 0; i < 4; i++)
            apb_write(REG_TABLE + 12'(16 * die + 4 * i), entry[i]);
    endtask

    // Every die but the written one must read the identity
    task automatic check_table_registers(int written, table_entry_t entry, string what);
        static table_entry_t identity = '{32'h0001_0000, 32'd0, 32'd0, 32'd0};
        for (int die = 0; die < 8; die++)
            for (int i = 0; i < 4; i++)
                expect_register(REG_TABLE + 12'(16 * die + 4 * i),
                                die == written ? table_readback(i, entry[i]) : identity[i],
                                $sformatf("%s, die %0d register %0d", what, die, i));
    endtask

    // ------------------------------------------------------------------
    // Table after power-up

    // One group a die: a point drawn inside the group, the same row at
    // x = -1, the same column at y = 1024, a real triangle and the close.
    // For the moved die the point is drawn again until the entry brings both
    // outside points into the group, so each identity die sends 2 triangles
    // and culls 2, and the moved die sends all 4.
    task automatic table_groups(int moved, string what);
        static int real_x [3] = '{1000, 1100, 1040};
        static int real_y [3] = '{100, 900, 300};
        int x;
        int y;
        int draws;

        for (int die = 0; die < 8; die++) begin
            draws = 0;
            do begin
                x = $urandom_range(0, 8191);
                y = $urandom_range(0, 1023);
                if (++draws > 1000) begin
                    fail($sformatf("%s: no point of die %0d whose outside points the entry moves in", what, die));
                    finish_run();
                end
            end while (die == moved
                       && !(point_sent(die, x, y) && point_sent(die, -1, y) && point_sent(die, x, 1024)));
            $display("%s: die %0d at (%0d, %0d)", what, die, x, y);
            stage_open();
            stage_point(die, x, y);
            stage_point(die, -1, y);
            stage_point(die, x, 1024);
            stage_triangle(die, real_x, real_y);
            stage_close();
        end
        send_staged(what);
    endtask

    // Entry of one die written alone after a power-up, then committed
    task automatic commit_after_power_up(int die, table_entry_t entry, string what);
        logic [31:0] value;
        wait_core_up(what);
        apb_read(REG_STATUS, value);
        if (value[STATUS_TABLE_VALID] !== 1'b0)
            fail($sformatf("%s: STATUS %h, TABLE_VALID set before the first commit", what, value));
        write_entry(die, entry);
        commit_table(what);
        expect_identity_table();
        expect_entry(die, entry);
    endtask

    task automatic run_table_power_up();
        // Die 3 of the integration notes: 1 mrad, 12.5 pixels right, 3.25 up
        static table_entry_t die3_entry = '{32'h0001_0000, 32'h0000_0042, 32'h0000_00C8, 32'hFFFF_FFCC};
        // Die 5: about -2.7 mrad, 20 pixels right, 6 up
        static table_entry_t die5_entry = '{32'h0000_FFF0, 32'hFFFF_FF4C, 32'h0000_0140, 32'hFFFF_FFA0};
        int core_cycles;
        int apb_cycles;
        int lead;
        int tail;

        // Power-up from time zero, with both clocks running
        begin_power_up();
        core_cycles = $urandom_range(16, 80);
        apb_cycles = $urandom_range(4, 8);
        fork
            begin
                wait_clk(core_cycles);
                rst_n = 1'b1;
            end
            begin
                wait_pclk(apb_cycles);
                presetn = 1'b1;
            end
        join
        end_power_up();
        $display("power-up: rst_n for %0d clk cycles, presetn for %0d pclk cycles", core_cycles, apb_cycles);

        // Die 3 alone. Reading the shadow back first would hide an unwritten
        // die that holds no identity, so no table register is read before
        // the commit.
        commit_after_power_up(3, die3_entry, "die 3 after power-up");
        table_groups(3, "die 3 after power-up");
        check_table_registers(3, die3_entry, "die 3 after power-up");

        // Overlapping resets, which the core takes as power-up
        lead = $urandom_range(2, 20);
        apb_cycles = $urandom_range(4, 8);
        tail = $urandom_range(1, 20);
        assert_core_reset();
        wait_clk(lead);
        assert_apb_reset();
        repeat (apb_cycles)
            @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        wait_clk(tail);
        rst_n = 1'b1;
        $display("overlap: presetn %0d clk cycles into rst_n, held %0d pclk cycles, rst_n released %0d clk cycles later",
                 lead, apb_cycles, tail);
        clear_expected_counts();
        foreach (stall_count[lane])
            stall_count[lane] = 0;
        table_valid = 1'b0;

        commit_after_power_up(5, die5_entry, "die 5 after overlapping resets");
        table_groups(5, "die 5 after overlapping resets");
        check_table_registers(5, die5_entry, "die 5 after overlapping resets");
    endtask

    // ------------------------------------------------------------------
    // Table write cut by presetn

    localparam int CUT_ROUNDS = 4;

    // The bus is driven here without the APB master, and signals change
    // 0.2 ns after the rising pclk edge so that they lead the earliest
    // presetn assertion in a cycle.
    localparam real BUS_DELAY_NS = 0.2;

    bit cut_watch = 1'b0;
    bit cut_pready = 1'b0;
    bit cut_completed = 1'b0;

    // pready is registered, so the value in mid-cycle is the one that the
    // closing edge samples
    always @(negedge pclk) begin
        if (cut_watch && apb_psel && apb_pready !== 1'b0)
            cut_pready = 1'b1;
        if (cut_watch && apb_psel && apb_penable && apb_pready === 1'b1)
            cut_completed = 1'b1;
    end

    // presetn assertion time into its cycle. Rounds 0 and 1 take the ends of
    // the window, the others a random time in it.
    function automatic real cut_delay(int round);
        if (round == 0)
            return 0.5;
        if (round == 1)
            return 8.0;
        return $urandom_range(5, 80) / 10.0;
    endfunction

    // Write of value to OX of die 1, with its setup cycle from the next
    // rising pclk edge on. presetn is asserted delay ns into cycle cut_cycle
    // (0 the setup cycle, 1 the first access cycle) and held for 5 pclk
    // edges. The requester drops psel after the first edge after the
    // assertion. With pending set a commit goes right ahead of the write.
    task automatic cut_write(input bit pending, input int cut_cycle, input real delay, input logic [31:0] value,
                             input string what);
        @(posedge pclk);
        #(BUS_DELAY_NS);
        if (pending) begin
            apb_psel = 1'b1;
            apb_penable = 1'b0;
            apb_pwrite = 1'b1;
            apb_paddr = REG_CTRL;
            apb_pwdata = CTRL_COMMIT;
            @(posedge pclk);
            #(BUS_DELAY_NS);
            apb_penable = 1'b1;
            if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
                fail($sformatf("%s: COMMIT write answered pready %b pslverr %b", what, apb_pready, apb_pslverr));
            @(posedge pclk);
            #(BUS_DELAY_NS);
        end
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = 1'b1;
        apb_paddr = REG_OX_DIE1;
        apb_pwdata = value;
        cut_pready = 1'b0;
        cut_completed = 1'b0;
        cut_watch = 1'b1;
        if (cut_cycle == 1) begin
            @(posedge pclk);
            #(BUS_DELAY_NS);
            apb_penable = 1'b1;
        end
        #(delay - BUS_DELAY_NS);
        presetn = 1'b0;
        @(posedge pclk);
        $display("%s: presetn %0.1f ns into cycle %0d, at the next edge psel %b penable %b pready %b", what, delay,
                 cut_cycle, apb_psel, apb_penable, apb_pready);
        #(BUS_DELAY_NS);
        cut_watch = 1'b0;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
        apb_pwdata = 32'd0;
        repeat (4)
            @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
    endtask

    // Two triangles of die 1 a tile apart, whose partitions follow OX
    task automatic die1_traffic(string what);
        static int near_x [3] = '{100, 400, 100};
        static int far_x [3] = '{1100, 1400, 1100};
        static int rows [3] = '{100, 100, 400};
        stage_open();
        stage_triangle(1, near_x, rows);
        stage_triangle(1, far_x, rows);
        stage_close();
        send_staged(what);
    endtask

    task automatic recommit(logic [31:0] ox, string what);
        expect_register(REG_OX_DIE1, table_readback(2, ox), {what, ", OX of die 1 after presetn"});
        commit_table(what);
        table_ox[1] = $signed(table_readback(2, ox));
        die1_traffic(what);
    endtask

    task automatic clear_counts(string what);
        apb_write(REG_CTRL, CTRL_CLEAR);
        poll_status(STATUS_CLEAR_PENDING, 0, what);
        clear_expected_counts();
        foreach (stall_count[lane])
            stall_count[lane] = 0;
    endtask

    // Each case starts from the earlier OX in the shadow and counters
    // cleared, so that a fault in one case does not carry into the next.
    // kind 0 cuts the setup cycle, kind 1 the first access cycle behind a
    // pending commit, and kind 2 is the access in its last cycle, which
    // completes.
    task automatic cut_case(int kind, int round, logic [31:0] earlier, logic [31:0] value);
        static string names [3] = '{"cut in the setup cycle", "cut behind a pending commit",
                                    "presetn in the last cycle"};
        string what;
        int unsigned failures_before;

        what = $sformatf("round %0d, %s", round, names[kind]);
        failures_before = failures;
        apb_write(REG_OX_DIE1, earlier);
        clear_counts(what);
        cut_write(kind == 1, kind == 0 ? 0 : 1, cut_delay(round), value, what);
        if (kind == 2 && !cut_completed)
            fail($sformatf("%s: the access did not complete", what));
        if (kind != 2 && cut_pready)
            fail($sformatf("%s: apb_pready rose during the access", what));
        recommit(kind == 2 ? value : earlier, what);
        $display("%s: %s", what, failures == failures_before ? "passed" : "failed");
    endtask

    task automatic run_table_reset_cut();
        static logic [31:0] control_values [2] = '{32'h0000_0800, 32'h0000_0400};
        logic [31:0] earlier;

        // Identity with die 1 one tile to the right
        earlier = 32'h0000_0400;
        for (int die = 0; die < 8; die++) begin
            apb_write(REG_TABLE + 12'(16 * die), 32'h0001_0000);
            apb_write(REG_TABLE + 12'(16 * die + 4), 32'd0);
            apb_write(REG_TABLE + 12'(16 * die + 8), die == 1 ? earlier : 32'd0);
            apb_write(REG_TABLE + 12'(16 * die + 12), 32'd0);
        end
        commit_table("first table");
        expect_identity_table();
        table_ox[1] = $signed(earlier);
        die1_traffic("first table");

        for (int round = 0; round < CUT_ROUNDS; round++) begin
            cut_case(0, round, earlier, 32'h0000_1400);
            cut_case(1, round, earlier, 32'h0000_1C00);
            cut_case(2, round, earlier, control_values[round % 2]);
            earlier = control_values[round % 2];
        end
    endtask

    // ------------------------------------------------------------------

    initial begin
        #(period_ns * WATCHDOG_CYCLES);
        fail($sformatf("watchdog: run not finished after %0.0f cycles", WATCHDOG_CYCLES));
        finish_run();
    end

    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            fail("no +test=<run> given");
            finish_run();
        end
        case (test)
            "full_load", "partial_load", "idle", "random", "fill_rule", "overflow", "backpressure", "errors":
                load_case(1);
            "mbist":
                load_case(2);
            "apb": begin
            end
            "resets", "clock_gate":
                load_case(4);
            default: begin
                fail($sformatf("unknown run %s", test));
                finish_run();
            end
        endcase
        // The apb run starts with the table after a power-up from time zero,
        // whose groups go through phase 0's beat store, and loads its case
        // afterwards
        if (test == "apb") begin
            run_table_power_up();
            load_case(2);
        end
        power_up_again();
        case (test)
            "full_load":    run_full_load();
            "partial_load": run_partial_load();
            "idle":         run_idle();
            "random":       run_random();
            "backpressure": run_backpressure();
            "clock_gate": begin
                run_clock_gate();
                run_top_gate();
            end
            "resets": begin
                run_resets();
                power_up_again();
                run_table_reset_cut();
            end
            "apb":          run_apb();
            "errors":       run_errors();
            "mbist":        run_mbist();
            default:        run_plain();
        endcase
        wait_clk(200);
        for (int lane = 0; lane < LANES; lane++)
            if (tile_count[lane] != queue_length[lane])
                fail($sformatf("lane %0d: %0d tiles, %0d expected", lane, tile_count[lane], queue_length[lane]));
        finish_run();
    end

endmodule
