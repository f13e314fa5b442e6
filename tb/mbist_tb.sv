// MBIST over APB on the whole design, with an optional stuck SRAM cell from a case file

`timescale 1ns/1ps

module mbist_tb;

    import lane_pkg::*;

    localparam logic [11:0] REG_ID        = 12'h000;
    localparam logic [11:0] REG_CTRL      = 12'h004;
    localparam logic [11:0] REG_STATUS    = 12'h008;
    localparam logic [11:0] REG_FAIL_SRAM = 12'h024;

    localparam logic [31:0] ID_VALUE        = 32'h5241_0002;
    localparam logic [31:0] CTRL_BIST_START = 32'h2;

    localparam int STATUS_BIST_RUNNING = 2;
    localparam int STATUS_BIST_DONE    = 3;
    localparam int STATUS_BIST_FAIL    = 4;
    localparam int STATUS_BIST_REFUSED = 5;
    localparam int STATUS_CORE_IDLE    = 6;

    // SRAMs of a partition, in the order of the case file's names
    localparam int PARTS = 8;
    localparam int SRAMS = 4;
    localparam string SRAM_NAMES [SRAMS] = '{"list0", "list1", "cov0", "cov1"};
    localparam int LIST_WORDS = 256;
    localparam int COV_WORDS = 64;

    // March C- reads every word five times and writes it five times
    localparam int MARCH_READS = 5;
    localparam int MARCH_WRITES = 5;

    localparam int APB_WAIT_LIMIT = 2000;
    localparam int POLL_LIMIT = 400;
    localparam real TIME_LIMIT_NS = 40000.0;

    // Clocks
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #0.444 clk = ~clk;

    initial begin
        #2.5;
        forever #5.0 pclk = ~pclk;
    end

    // Design, with the vertex link idle and test access off
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = '0;
    logic        vtx_valid = 1'b0;
    wire         vtx_ready;
    wire  [31:0] apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire  [7:0]  ser_p;
    wire  [7:0]  ser_n;
    wire  [17:0] scan_out;

    rast_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .pclk        (pclk),
        .presetn     (presetn),
        .vtx_valid   (vtx_valid),
        .vtx_ready   (vtx_ready),
        .vtx_data    (64'd0),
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
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (18'd0),
        .scan_out    (scan_out)
    );

    // Verdict
    int unsigned failures = 0;
    string first_failure = "";

    function automatic void fail(string text);
        if (failures == 0)
            first_failure = text;
        if (failures < 20)
            $display("ERROR %s", text);
        failures++;
    endfunction

    task automatic finish_run();
        if (error_count != 0)
            fail($sformatf("%0d lane errors, first: %s", error_count, first_error));
        if (failures == 0) begin
            $display("MBIST PASS");
        end else begin
            $display("%0d errors", failures);
            $display("MBIST FAIL: %s", first_failure);
        end
        $finish;
    endtask

    initial begin
        #(TIME_LIMIT_NS);
        fail($sformatf("run not finished after %0.0f ns", TIME_LIMIT_NS));
        finish_run();
    end

    // Stuck cell, planted by the SRAM probes below while plant_on is set
    bit planted = 1'b0;
    bit plant_on = 1'b0;
    int plant_part = -1;
    int plant_sram = -1;
    int plant_address = 0;
    int plant_bit = 0;
    bit plant_value = 1'b0;

    // Case file: one "key value" a line, '#' starts a comment. Every key is
    // needed, and any other line fails the run.
    task automatic read_fault(input string path);
        int file;
        string line;
        string key;
        string word;
        bit [4:0] seen;
        int words;
        int width;
        int depth;

        file = $fopen(path, "r");
        if (file == 0) begin
            fail($sformatf("fault file %s cannot be opened", path));
            finish_run();
        end
        seen = '0;
        while ($fgets(line, file) > 0) begin
            for (int i = 0; i < line.len(); i++)
                if (line[i] == "#") begin
                    line = line.substr(0, i - 1);
                    break;
                end
            key = "";
            words = $sscanf(line, "%s %s", key, word);
            if (key == "")
                continue;
            if (words != 2) begin
                fail($sformatf("fault file %s: line without a value: %s", path, line));
                continue;
            end
            case (key)
                "part": begin
                    seen[0] = 1'b1;
                    void'($sscanf(word, "%d", plant_part));
                end
                "sram": begin
                    seen[1] = 1'b1;
                    for (int s = 0; s < SRAMS; s++)
                        if (word == SRAM_NAMES[s])
                            plant_sram = s;
                    if (plant_sram < 0)
                        fail($sformatf("fault file %s: unknown SRAM %s", path, word));
                end
                "address": begin
                    seen[2] = 1'b1;
                    void'($sscanf(word, "%d", plant_address));
                end
                "bit": begin
                    seen[3] = 1'b1;
                    void'($sscanf(word, "%d", plant_bit));
                end
                "value": begin
                    seen[4] = 1'b1;
                    if (word == "0" || word == "1")
                        plant_value = word == "1";
                    else
                        fail($sformatf("fault file %s: stuck value %s is not 0 or 1", path, word));
                end
                default:
                    fail($sformatf("fault file %s: unknown key %s", path, key));
            endcase
        end
        $fclose(file);

        // Ranges
        depth = plant_sram < 2 ? LIST_WORDS : COV_WORDS;
        width = plant_sram < 2 ? 128 : 64;
        if (seen != '1)
            fail($sformatf("fault file %s: keys part, sram, address, bit and value are all needed", path));
        else if (plant_sram >= 0 && (plant_part < 0 || plant_part >= PARTS || plant_address < 0 || plant_address >= depth
                 || plant_bit < 0 || plant_bit >= width))
            fail($sformatf("fault file %s: partition %0d, address %0d or bit %0d out of range for %s", path, plant_part,
                           plant_address, plant_bit, SRAM_NAMES[plant_sram]));
        if (failures != 0)
            finish_run();
        planted = 1'b1;
        $display("stuck cell: partition %0d, %s, word %0d, bit %0d at %0d", plant_part, SRAM_NAMES[plant_sram],
                 plant_address, plant_bit, plant_value);
    endtask

    // Accesses of every word, counted by the probes while MBIST runs
    bit counting = 1'b0;
    int unsigned reads [PARTS][SRAMS][LIST_WORDS];
    int unsigned writes [PARTS][SRAMS][LIST_WORDS];
    int unsigned probes = 0;
    string sram_paths [PARTS][SRAMS];

    // Reads of the stuck word while MBIST runs. A read after a write of the
    // other value into the stuck bit must return the stuck value, or the
    // fault never reached MBIST.
    int unsigned stuck_reads = 0;
    int unsigned stuck_opposed = 0;
    int unsigned stuck_returned = 0;

    function automatic void count_stuck_read(logic written, logic returned);
        stuck_reads++;
        if (written === !plant_value) begin
            stuck_opposed++;
            if (returned === plant_value)
                stuck_returned++;
        end
    endfunction

    task automatic check_stuck_reads();
        $display("stuck cell: %0d reads of word %0d during MBIST, %0d after a write of %b, %0d of them returned %b",
                 stuck_reads, plant_address, stuck_opposed, !plant_value, stuck_returned, plant_value);
        if (stuck_opposed == 0 || stuck_returned != stuck_opposed)
            fail($sformatf("stuck cell in partition %0d %s word %0d: %0d of %0d reads after a write of %b returned %b",
                           plant_part, SRAM_NAMES[plant_sram], plant_address, stuck_returned, stuck_opposed,
                           !plant_value, plant_value));
    endtask

    initial
        for (int p = 0; p < PARTS; p++)
            for (int s = 0; s < SRAMS; s++)
                for (int a = 0; a < LIST_WORDS; a++) begin
                    reads[p][s][a] = 0;
                    writes[p][s][a] = 0;
                end

    // Partition and SRAM of a probe from its instance path
    task automatic identify(input string path, input string group, input int first, output int part, output int sram);
        part = sram_fault_pkg::part_of(path);
        part = part < 0 ? -1 : part / 2;
        sram = -1;
        for (int i = 0; i + group.len() < path.len(); i++)
            if (path.substr(i, i + group.len() - 1) == group) begin
                sram = first + path[i + group.len()] - "0";
                break;
            end
        if (part < 0 || sram < first || sram > first + 1)
            $fatal(1, "mbist probe: no partition or SRAM in %s", path);
        for (int i = path.len() - 1; i > 0; i--)
            if (path[i] == ".") begin
                sram_paths[part][sram] = path.substr(0, i - 1);
                break;
            end
        probes++;
    endtask

    task automatic check_accesses();
        int unsigned short_words;
        int unsigned fewest_reads;
        int unsigned fewest_writes;
        int depth;
        if (probes != PARTS * SRAMS)
            fail($sformatf("%0d SRAM models found, %0d expected", probes, PARTS * SRAMS));
        for (int p = 0; p < PARTS; p++)
            for (int s = 0; s < SRAMS; s++) begin
                depth = s < 2 ? LIST_WORDS : COV_WORDS;
                short_words = 0;
                fewest_reads = reads[p][s][0];
                fewest_writes = writes[p][s][0];
                for (int a = 0; a < depth; a++) begin
                    if (reads[p][s][a] < MARCH_READS || writes[p][s][a] < MARCH_WRITES)
                        short_words++;
                    if (reads[p][s][a] < fewest_reads)
                        fewest_reads = reads[p][s][a];
                    if (writes[p][s][a] < fewest_writes)
                        fewest_writes = writes[p][s][a];
                end
                if (short_words != 0)
                    fail($sformatf("partition %0d %s: %0d of %0d words read fewer than %0d or written fewer than %0d times",
                                   p, SRAM_NAMES[s], short_words, depth, MARCH_READS, MARCH_WRITES));
                $display("partition %0d %s: every word read at least %0d and written at least %0d times", p,
                         SRAM_NAMES[s], fewest_reads, fewest_writes);
            end
    endtask

    // APB master, driven on the falling edge of pclk
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error);
        int waits;
        @(negedge pclk);
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write ? wdata : 32'd0;
        @(negedge pclk);
        apb_penable = 1'b1;
        waits = 0;
        while (apb_pready !== 1'b1) begin
            if (++waits > APB_WAIT_LIMIT) begin
                fail($sformatf("APB access to %h: no apb_pready after %0d cycles", address, APB_WAIT_LIMIT));
                finish_run();
            end
            @(negedge pclk);
        end
        if ($isunknown(apb_pslverr) || (!write && apb_pslverr === 1'b0 && $isunknown(apb_prdata)))
            fail($sformatf("APB access to %h: unknown response %b %h", address, apb_pslverr, apb_prdata));
        rdata = apb_prdata;
        error = apb_pslverr === 1'b1;
        @(posedge pclk);
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
        bit error;
        apb_access(0, address, 32'd0, value, error);
        if (error)
            fail($sformatf("APB read of %h: pslverr", address));
    endtask

    // Core registers answer with pslverr until the core reset has ended
    task automatic wait_core_up();
        logic [31:0] value;
        bit error;
        int polls;
        polls = 0;
        apb_access(0, REG_STATUS, 32'd0, value, error);
        while (error) begin
            if (++polls > POLL_LIMIT) begin
                fail($sformatf("core registers still answer pslverr after %0d reads", polls));
                finish_run();
            end
            apb_access(0, REG_STATUS, 32'd0, value, error);
        end
    endtask

    task automatic wait_idle(input string what, output logic [31:0] status);
        int polls;
        polls = 0;
        apb_read(REG_STATUS, status);
        while (status[STATUS_CORE_IDLE] !== 1'b1 || status[15:8] !== 8'd0) begin
            if (++polls > POLL_LIMIT) begin
                fail($sformatf("%s: core not idle after %0d reads (STATUS %h)", what, polls, status));
                finish_run();
            end
            apb_read(REG_STATUS, status);
        end
    endtask

    // vtx_ready must stay low while MBIST runs. STATUS is a snapshot up to
    // 170 ns old, so a rise that late after the last read of BIST_RUNNING
    // is allowed.
    localparam real SNAPSHOT_AGE_NS = 170.0;
    bit watch_ready = 1'b0;
    realtime ready_high_at = 0.0;

    always @(negedge clk)
        if (watch_ready && vtx_ready !== 1'b0 && ready_high_at == 0.0)
            ready_high_at = $realtime;

    initial begin
        string fault_path;
        logic [31:0] status;
        logic [31:0] id;
        logic [7:0] expected_part;
        logic [31:0] expected_sram;
        logic [31:0] fail_sram;
        bit error;
        realtime started;
        realtime finished;
        realtime running_seen;
        int polls;
        bit plant_late;

        init_lanes();
        if ($value$plusargs("fault=%s", fault_path))
            read_fault(fault_path);
        expected_part = planted ? 8'(1 << plant_part) : 8'd0;
        expected_sram = planted ? 32'd1 << (4 * plant_part + plant_sram) : 32'd0;

        // Wrong expectations, for the checks' own bad cases
        void'($value$plusargs("expect_fail_part=%h", expected_part));
        void'($value$plusargs("expect_fail_sram=%h", expected_sram));

        // A stuck cell planted only after MBIST, for the read check's own bad case
        plant_late = $test$plusargs("plant_late");
        plant_on = planted && !plant_late;

        // Power-up
        repeat (40) @(negedge clk);

        // SRAM model of the stuck cell, as its probe found it at time 0
        if (planted) begin
            if (sram_paths[plant_part][plant_sram] == "") begin
                fail($sformatf("partition %0d has no SRAM model %s in the netlist", plant_part,
                               SRAM_NAMES[plant_sram]));
                finish_run();
            end
            $display("stuck cell planted in %s", sram_paths[plant_part][plant_sram]);
        end

        // Reset release
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge pclk);
        presetn = 1'b1;
        wait_core_up();
        apb_read(REG_ID, id);
        if (id !== ID_VALUE)
            fail($sformatf("ID reads %h, expected %h", id, ID_VALUE));
        wait_idle("after power-up", status);
        $display("core idle at %0.1f ns, STATUS %h", $realtime, status);

        // MBIST
        counting = 1'b1;
        started = $realtime;
        apb_access(1, REG_CTRL, CTRL_BIST_START, id, error);
        if (error)
            fail("BIST_START on the idle core was refused");
        watch_ready = 1'b1;
        running_seen = 0.0;
        polls = 0;
        apb_read(REG_STATUS, status);
        while (status[STATUS_BIST_DONE] !== 1'b1 || status[STATUS_BIST_RUNNING] !== 1'b0) begin
            if (status[STATUS_BIST_RUNNING] === 1'b1)
                running_seen = $realtime;
            if (++polls > POLL_LIMIT) begin
                fail($sformatf("MBIST not done after %0d reads (STATUS %h)", polls, status));
                finish_run();
            end
            apb_read(REG_STATUS, status);
        end
        finished = $realtime;
        counting = 1'b0;
        watch_ready = 1'b0;
        $display("MBIST started at %0.1f ns, last read as running at %0.1f ns, BIST_DONE read at %0.1f ns, STATUS %h",
                 started, running_seen, finished, status);

        // Result
        plant_on = planted;
        if (planted)
            check_stuck_reads();
        if (status[STATUS_BIST_FAIL] !== (expected_part != 8'd0) || status[23:16] !== expected_part
            || status[STATUS_BIST_REFUSED] !== 1'b0)
            fail($sformatf("STATUS after MBIST %h: BIST_FAIL %b and BIST_FAIL_PART %h, expected %b and %h", status,
                           status[STATUS_BIST_FAIL], status[23:16], expected_part != 8'd0, expected_part));
        else
            $display("BIST_FAIL %b, BIST_FAIL_PART %h as expected", status[STATUS_BIST_FAIL], status[23:16]);
        apb_read(REG_FAIL_SRAM, fail_sram);
        if (fail_sram !== expected_sram)
            fail($sformatf("BIST_FAIL_SRAM after MBIST %h, expected %h", fail_sram, expected_sram));
        else
            $display("BIST_FAIL_SRAM %h as expected", fail_sram);
        for (int p = 0; p < PARTS; p++)
            if (status[16 + p] !== |fail_sram[4 * p +: 4])
                fail($sformatf("STATUS %h and BIST_FAIL_SRAM %h disagree on partition %0d", status, fail_sram, p));
        if (running_seen == 0.0)
            fail("BIST_RUNNING never read as set, so vtx_ready went unchecked");
        else if (ready_high_at != 0.0 && ready_high_at < running_seen - SNAPSHOT_AGE_NS)
            fail($sformatf("vtx_ready high at %0.1f ns, while MBIST ran until at least %0.1f ns", ready_high_at,
                           running_seen - SNAPSHOT_AGE_NS));
        check_accesses();

        // Every partition restarts and clears after MBIST
        wait_idle("after MBIST", status);
        $display("core idle again at %0.1f ns, STATUS %h", $realtime, status);

        // Vertex port after MBIST
        // At idle the root gate is shut and vtx_ready is low. A beat offered
        // now must wake the core and be taken within a few cycles.
        @(negedge clk);
        vtx_valid = 1'b1;
        for (int cycle = 0; cycle < 16 && vtx_ready !== 1'b1; cycle++)
            @(negedge clk);
        if (vtx_ready !== 1'b1)
            fail($sformatf("vtx_ready %b 16 cycles after a beat was offered at idle after MBIST", vtx_ready));
        else
            $display("vtx_ready rose at %0.1f ns after a beat was offered at idle", $realtime);
        vtx_valid = 1'b0;
        finish_run();
    end

endmodule

// Each SRAM model gets a probe that counts its accesses, plants the stuck
// cell and follows the reads of the stuck word. The probe finds its partition
// and SRAM from its instance path, which reads the same in the RTL and in the
// netlists (u_part_N, then g_list[N] or g_cov[N]). The stuck cell is written
// into the model's array on every falling edge, so each read after a write
// sees it. The array then has a second writer beside the model's own
// always_ff, which the simulator accepts with a warning, and the SRAM models
// stay as they are.
module mbist_list_probe (
    input logic         clk,
    input logic         read,
    input logic         write,
    input logic [7:0]   address,
    input logic [127:0] write_data,
    input logic [127:0] read_data
);

    int part;
    int sram;

    initial mbist_tb.identify($sformatf("%m"), "g_list[", 0, part, sram);

    always @(posedge clk)
        if (mbist_tb.counting) begin
            if (read === 1'b1)
                mbist_tb.reads[part][sram][address]++;
            if (write === 1'b1)
                mbist_tb.writes[part][sram][address]++;
        end

    function automatic bit stuck_here();
        return mbist_tb.plant_on && mbist_tb.plant_part == part && mbist_tb.plant_sram == sram;
    endfunction

    // Stuck word
    logic stuck_written = 1'bx;
    logic stuck_expected = 1'bx;
    bit stuck_check = 1'b0;

    always @(posedge clk)
        if (mbist_tb.counting && stuck_here() && int'(address) == mbist_tb.plant_address) begin
            if (read === 1'b1) begin
                stuck_expected = stuck_written;
                stuck_check = 1'b1;
            end
            if (write === 1'b1)
                stuck_written = write_data[mbist_tb.plant_bit];
        end

    always @(negedge clk) begin
        if (stuck_check)
            mbist_tb.count_stuck_read(stuck_expected, read_data[mbist_tb.plant_bit]);
        stuck_check = 1'b0;
        if (stuck_here())
            fakeram_256x128.memory[mbist_tb.plant_address][mbist_tb.plant_bit] = mbist_tb.plant_value;
    end

endmodule

module mbist_cov_probe (
    input logic        clk,
    input logic        read,
    input logic [5:0]  read_address,
    input logic        write,
    input logic [5:0]  write_address,
    input logic [63:0] write_data,
    input logic [63:0] write_mask,
    input logic [63:0] read_data
);

    int part;
    int sram;

    initial mbist_tb.identify($sformatf("%m"), "g_cov[", 2, part, sram);

    always @(posedge clk)
        if (mbist_tb.counting) begin
            if (read === 1'b1)
                mbist_tb.reads[part][sram][read_address]++;
            if (write === 1'b1)
                mbist_tb.writes[part][sram][write_address]++;
        end

    function automatic bit stuck_here();
        return mbist_tb.plant_on && mbist_tb.plant_part == part && mbist_tb.plant_sram == sram;
    endfunction

    // Stuck word, where a write of the same cycle lands after the read
    logic stuck_written = 1'bx;
    logic stuck_expected = 1'bx;
    bit stuck_check = 1'b0;

    always @(posedge clk)
        if (mbist_tb.counting && stuck_here()) begin
            if (read === 1'b1 && int'(read_address) == mbist_tb.plant_address) begin
                stuck_expected = stuck_written;
                stuck_check = 1'b1;
            end
            if (write === 1'b1 && int'(write_address) == mbist_tb.plant_address && write_mask[mbist_tb.plant_bit] === 1'b1)
                stuck_written = write_data[mbist_tb.plant_bit];
        end

    always @(negedge clk) begin
        if (stuck_check)
            mbist_tb.count_stuck_read(stuck_expected, read_data[mbist_tb.plant_bit]);
        stuck_check = 1'b0;
        if (stuck_here())
            fakeregfile_64x64.memory[mbist_tb.plant_address][mbist_tb.plant_bit] = mbist_tb.plant_value;
    end

endmodule

bind fakeram_256x128 mbist_list_probe mbist_probe (
    .clk        (clk),
    .read       (ce_in && !we_in),
    .write      (ce_in && we_in),
    .address    (addr_in),
    .write_data (wd_in),
    .read_data  (rd_out)
);

// The model's two clocks are one clock in this design
bind fakeregfile_64x64 mbist_cov_probe mbist_probe (
    .clk           (wclk),
    .read          (ren_in),
    .read_address  (raddr_in),
    .write         (wen_in),
    .write_address (waddr_in),
    .write_data    (wdata_in),
    .write_mask    (wmask_in),
    .read_data     (rdata_out)
);
