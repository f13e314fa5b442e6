// Smoke bench of rast_top: APB map, transform, binning, counters, clk_en and resets
`timescale 1ps/1ps

module rast_top_smoke_tb;

    localparam int CLK_HALF = 444;
    localparam int PCLK_HALF = 5000;

    logic        clk = 1'b0;
    logic        pclk = 1'b0;
    logic        rst_n;
    logic        presetn;
    logic        vtx_valid = 1'b0;
    logic        vtx_ready;
    logic [63:0] vtx_data = 64'd0;
    logic [11:0] apb_paddr = 12'd0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
    logic        apb_pwrite = 1'b0;
    logic [31:0] apb_pwdata = 32'd0;
    logic [31:0] apb_prdata;
    logic        apb_pready;
    logic        apb_pslverr;
    logic [7:0]  ser_p;
    logic [7:0]  ser_n;
    logic [17:0] scan_out;

    always #CLK_HALF clk = ~clk;
    always #PCLK_HALF pclk = ~pclk;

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
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (18'd0),
        .scan_out    (scan_out)
    );

    // The lanes are black boxes here, so every lane takes each beat at once
    initial begin
        force dut.cov_ready = 8'hFF;
    end

    // register map
    localparam logic [11:0] ADDR_ID = 12'h000;
    localparam logic [11:0] ADDR_CTRL = 12'h004;
    localparam logic [11:0] ADDR_STATUS = 12'h008;
    localparam logic [11:0] ADDR_ERROR = 12'h00C;
    localparam logic [11:0] ADDR_DROP_OVERSIZE = 12'h010;
    localparam logic [11:0] ADDR_DROP_DIE = 12'h014;
    localparam logic [11:0] ADDR_DROP_ORPHAN = 12'h018;
    localparam logic [11:0] ADDR_CULLED = 12'h01C;
    localparam logic [11:0] ADDR_TRIANGLES = 12'h020;

    function automatic logic [11:0] table_address(input int die, input int field);
        return 12'h200 + 12'(16 * die + 4 * field);
    endfunction

    // results
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $error("FAIL %s", what);
        end
    endtask

    // APB master
    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error, output int waits);
        @(posedge pclk);
        #1;
        apb_psel = 1'b1;
        apb_penable = 1'b0;
        apb_pwrite = write;
        apb_paddr = address;
        apb_pwdata = write_data;
        @(posedge pclk);
        #1;
        apb_penable = 1'b1;
        waits = 0;
        forever begin
            @(posedge pclk);
            if (apb_pready === 1'b1) begin
                break;
            end
            waits++;
            if (waits > 5000) begin
                check(1'b0, $sformatf("APB access to 0x%03h never completes", address));
                break;
            end
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        #1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
        int waits;
        apb_access(1'b0, address, 32'd0, data, error, waits);
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
        logic [31:0] unused;
        int waits;
        apb_access(1'b1, address, data, unused, error, waits);
    endtask

    task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input string what);
        logic [31:0] data;
        logic error;
        apb_read(address, data, error);
        check(!error && data === value, $sformatf("%s: read 0x%08h err %0b, expected 0x%08h", what, data, error, value));
    endtask

    task automatic wait_status(input int bit_index, input logic value, input string what);
        logic [31:0] data;
        logic error;
        int tries;
        for (tries = 0; tries < 400; tries++) begin
            apb_read(ADDR_STATUS, data, error);
            if (!error && data[bit_index] === value) begin
                break;
            end
        end
        check(tries < 400, $sformatf("%s: STATUS bit %0d never became %0b", what, bit_index, value));
    endtask

    // vertex link
    function automatic logic [63:0] vertex_beat(input int die, input int x, input int y);
        return {2'd0, 3'(die), 11'd0, 24'(y), 24'(x)};
    endfunction

    function automatic logic [63:0] open_beat(input int column, input int row);
        return {2'd1, 18'd0, 20'(row), 4'd0, 20'(column)};
    endfunction

    localparam logic [63:0] CLOSE_BEAT = {2'd2, 62'd0};
    localparam logic [63:0] RESERVED_BEAT = {2'd3, 62'h15};

    task automatic send_beat(input logic [63:0] beat);
        int cycles;
        @(posedge clk);
        #1;
        vtx_valid = 1'b1;
        vtx_data = beat;
        cycles = 0;
        forever begin
            @(posedge clk);
            if (vtx_ready === 1'b1) begin
                break;
            end
            cycles++;
            if (cycles > 20000) begin
                check(1'b0, "vertex link never ready");
                break;
            end
        end
        #1;
        vtx_valid = 1'b0;
    endtask

    task automatic send_triangle(input int die0, input int x0, input int y0, input int die1, input int x1, input int y1,
                                 input int die2, input int x2, input int y2);
        send_beat(vertex_beat(die0, x0, y0));
        send_beat(vertex_beat(die1, x1, y1));
        send_beat(vertex_beat(die2, x2, y2));
    endtask

    task automatic wait_clk(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // beats at the partition pins
    logic [97:0] received [8][$];

    always @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (dut.part_tri_valid[p] === 1'b1) begin
                received[p].push_back(dut.column_tri_data[p % 4]);
            end
        end
    end

    function automatic logic [97:0] triangle_word(input int x0, input int y0, input int x1, input int y1,
                                                  input int x2, input int y2);
        return {2'd0, 16'(y2), 16'(x2), 16'(y1), 16'(x1), 16'(y0), 16'(x0)};
    endfunction

    localparam logic [97:0] CLOSE_WORD = {2'd1, 96'd0};

    task automatic flush_received();
        for (int p = 0; p < 8; p++) begin
            received[p].delete();
        end
    endtask

    task automatic expect_beats(input logic [7:0] mask, input logic [97:0] word, input string what);
        for (int p = 0; p < 8; p++) begin
            if (mask[p]) begin
                check(received[p].size() == 1 && received[p][0] === word,
                      $sformatf("%s: partition %0d got %0d beats, first %h, expected %h", what, p,
                                received[p].size(), (received[p].size() > 0) ? received[p][0] : 98'd0, word));
            end else begin
                check(received[p].size() == 0, $sformatf("%s: partition %0d got %0d beats, expected none", what, p,
                                                         received[p].size()));
            end
        end
        flush_received();
    endtask

    // clk_en at the partition pins: up two cycles before a beat, held 16 after it
    logic [7:0] clk_en_last;
    logic [7:0] clk_en_before_last;
    int         since_beat [8];
    int         clk_en_falls [8];

    logic [7:0] clk_en_seen = 8'h00;

    always @(posedge clk) begin
        clk_en_seen = clk_en_seen | dut.part_clk_en;
        for (int p = 0; p < 8; p++) begin
            if (rst_n === 1'b1 && dut.part_rst_n[p] === 1'b1) begin
                if (dut.part_tri_valid[p] === 1'b1) begin
                    check(dut.part_clk_en[p] === 1'b1 && clk_en_last[p] === 1'b1 && clk_en_before_last[p] === 1'b1,
                          $sformatf("partition %0d beat without clk_en two cycles ahead", p));
                    since_beat[p] = 0;
                end else begin
                    since_beat[p]++;
                end
                if (clk_en_last[p] === 1'b1 && dut.part_clk_en[p] === 1'b0) begin
                    clk_en_falls[p]++;
                    check(since_beat[p] >= 16, $sformatf("partition %0d clk_en fell %0d cycles after a beat", p,
                                                         since_beat[p]));
                end
            end else begin
                since_beat[p] = 1000;
            end
            clk_en_before_last[p] = clk_en_last[p];
            clk_en_last[p] = dut.part_clk_en[p];
        end
    end

    // The port readies are registers with a synchronous reset, so they must be
    // low from the second edge of their reset on
    int core_reset_edges = 0;
    int apb_reset_edges = 0;

    always @(posedge clk) begin
        if (rst_n === 1'b0) begin
            if (core_reset_edges > 0) begin
                check(vtx_ready === 1'b0, "vtx_ready high during rst_n");
            end
            core_reset_edges++;
        end else begin
            core_reset_edges = 0;
        end
    end

    always @(posedge clk) begin
        if (dut.u_bist_ctl.bist_running === 1'b1) begin
            check(vtx_ready === 1'b0, "vtx_ready high while MBIST runs");
        end
    end

    always @(posedge pclk) begin
        if (presetn === 1'b0) begin
            if (apb_reset_edges > 0) begin
                check(apb_pready === 1'b0, "apb_pready high during presetn");
            end
            apb_reset_edges++;
        end else begin
            apb_reset_edges = 0;
        end
    end

    // die table used below: die 2 is a 30 degree rotation, die 3 a small one
    localparam int COS_30 = 56756;
    localparam int SIN_30 = 32768;

    initial begin
        logic [31:0] data;
        logic        error;
        int          waits;

        // power-up, with the core released first so that the first read meets
        // a running core and has to wait for the snapshot alone
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (20) @(posedge pclk);
        check(vtx_ready === 1'b0, "vtx_ready low in reset");
        check(!$isunknown({vtx_ready, apb_pready, apb_pslverr, dut.part_clk_en, dut.part_tri_valid,
                           dut.part_bist_start, dut.part_rst_n, scan_out}), "control outputs known in reset");
        rst_n = 1'b1;
        repeat (10) @(posedge pclk);
        presetn = 1'b1;

        // a core register read right after presetn waits for the first refresh
        apb_access(1'b0, ADDR_ERROR, 32'd0, data, error, waits);
        check(!error && data === 32'd0 && waits > 0, $sformatf("first ERROR read: 0x%08h err %0b waits %0d",
                                                                data, error, waits));
        expect_read(ADDR_ID, 32'h5241_0002, "ID");
        expect_read(ADDR_CTRL, 32'd0, "CTRL reads 0");

        // error responses with zero read data
        apb_read(12'h024, data, error);
        check(!error && data === 32'd0, "BIST_FAIL_SRAM 0 before any MBIST");
        apb_read(12'h028, data, error);
        check(error && data === 32'd0, "unmapped 0x028");
        apb_read(12'h10C, data, error);
        check(error && data === 32'd0, "unmapped 0x10C");
        apb_read(12'h180, data, error);
        check(error, "unmapped 0x180");
        apb_read(12'h001, data, error);
        check(error, "unaligned 0x001");
        apb_write(ADDR_ID, 32'hFFFF_FFFF, error);
        check(error, "write to ID");
        apb_write(ADDR_TRIANGLES, 32'd5, error);
        check(error, "write to TRIANGLES");
        expect_read(ADDR_TRIANGLES, 32'd0, "TRIANGLES unchanged by a refused write");

        // The ready register rises once every partition is ready. The port
        // shows it only while the core clock gate is open.
        fork
            begin
                wait (dut.u_vtx_in.ready_q === 1'b1);
            end
            begin
                wait_clk(5000);
            end
        join_any
        disable fork;
        check(dut.u_vtx_in.ready_q === 1'b1, "ready register after power-up");
        check(vtx_ready === dut.gate_open, "vtx_ready follows gate_open at idle");
        wait_status(6, 1'b1, "CORE_IDLE after power-up");
        expect_read(ADDR_STATUS, 32'h0000_0040, "STATUS idle, no table");

        // identity table at power-up: die 0 passes unchanged, group (0, 0)
        flush_received();
        send_beat(open_beat(0, 0));
        send_triangle(0, 100, 100, 0, 3000, 200, 0, 200, 900);
        wait_clk(40);
        expect_beats(8'b0000_0111, triangle_word(100, 100, 3000, 200, 200, 900), "identity triangle");

        // close reaches all eight
        send_beat(CLOSE_BEAT);
        wait_clk(40);
        expect_beats(8'hFF, CLOSE_WORD, "close");

        // shadow read back, sign-extended
        apb_write(table_address(1, 0), 32'h0003_FFFF, error);
        check(!error, "COS write");
        expect_read(table_address(1, 0), 32'hFFFF_FFFF, "COS sign extension");
        apb_write(table_address(1, 2), 32'h0800_0000, error);
        expect_read(table_address(1, 2), 32'hF800_0000, "OX sign extension");
        apb_write(table_address(1, 0), 32'h0001_0000, error);
        apb_write(table_address(1, 2), 32'd0, error);
        apb_write(table_address(1, 1), 32'd0, error);
        apb_write(table_address(1, 3), 32'd0, error);
        apb_write(table_address(0, 0), 32'h0001_0000, error);
        apb_write(table_address(0, 1), 32'd0, error);
        apb_write(table_address(0, 2), 32'd0, error);
        apb_write(table_address(0, 3), 32'd0, error);

        // die 2: c = 56756, s = 32768, ox = 1000, oy = 100
        apb_write(table_address(2, 0), 32'(COS_30), error);
        apb_write(table_address(2, 1), 32'(SIN_30), error);
        apb_write(table_address(2, 2), 32'd1000, error);
        apb_write(table_address(2, 3), 32'd100, error);
        // die 3: c = 65535, s = -1000, ox = 13192, oy = -724
        apb_write(table_address(3, 0), 32'd65535, error);
        apb_write(table_address(3, 1), -32'sd1000, error);
        apb_write(table_address(3, 2), 32'd13192, error);
        apb_write(table_address(3, 3), -32'sd724, error);
        for (int die = 4; die < 8; die++) begin
            apb_write(table_address(die, 0), 32'h0001_0000, error);
            apb_write(table_address(die, 1), 32'd0, error);
            apb_write(table_address(die, 2), 32'd0, error);
            apb_write(table_address(die, 3), 32'd0, error);
        end

        // commit, then a table write waits for the capture
        apb_write(ADDR_CTRL, 32'h1, error);
        check(!error, "COMMIT write");
        apb_access(1'b1, table_address(7, 3), 32'd0, data, error, waits);
        check(!error && waits > 0, $sformatf("table write against a pending commit waits (%0d)", waits));
        wait_status(0, 1'b0, "commit acknowledged");
        wait_status(7, 1'b1, "TABLE_VALID");

        // Die 2, group (0, 0), by hand:
        //   v0 (160, 320): 56756*160 - 32768*320 + 32768 = -1372032, >>> 16 = -21, + 1000 = 979
        //                  32768*160 + 56756*320 + 32768 = 23437568, >>> 16 = 357, + 100 = 457
        //   v1 (800, 320): 34951808 >>> 16 = 533 -> 1533, 44409088 >>> 16 = 677 -> 777
        //   v2 (160, 960): -22343552 >>> 16 = -341 -> 659, 59761408 >>> 16 = 911 -> 1011
        //   x from 659 to 1533 touches partitions 0 and 1
        send_beat(open_beat(0, 0));
        send_triangle(2, 160, 320, 2, 800, 320, 2, 160, 960);
        wait_clk(40);
        expect_beats(8'b0000_0011, triangle_word(979, 457, 1533, 777, 659, 1011), "die 2 transform");

        // Die 3, group (1, -1), origin (8192, -1024), by hand:
        //   v0 (-48, -96):  65535*-48 - 96000 + 32768 = -3208912, >>> 16 = -49, + 13192 - 8192 = 4951
        //                   -1000*-48 + 65535*-96 + 32768 = -6210592, >>> 16 = -95, - 724 + 1024 = 205
        //   v1 (1600, -96): x = 1599 + 5000 = 6599, y = -120 + 300 = 180
        //   v2 (-48, 1200): x = -30 + 5000 = 4970, y = 1201 + 300 = 1501
        //   x from 4951 to 6599 touches partitions 4, 5 and 6
        send_beat(open_beat(1, -1));
        send_triangle(3, -48, -96, 3, 1600, -96, 3, -48, 1200);
        wait_clk(40);
        expect_beats(8'b0111_0000, triangle_word(4951, 205, 6599, 180, 4970, 1501), "die 3 transform and origin");

        // A commit in the middle of a stream of die 2 triangles moves ox from
        // 1000 to 1064. Each triangle must be wholly old or wholly new, and no
        // old one may follow a new one.
        send_beat(open_beat(0, 0));
        fork
            begin
                for (int index = 0; index < 40; index++) begin
                    send_triangle(2, 160, 320, 2, 800, 320, 2, 160, 960);
                end
            end
            begin
                wait_clk(60);
                apb_write(table_address(2, 2), 32'd1064, error);
                apb_write(ADDR_CTRL, 32'h1, error);
            end
        join
        wait_clk(40);
        begin
            int old_count;
            int new_count;
            bit in_order;
            old_count = 0;
            new_count = 0;
            in_order = 1'b1;
            for (int index = 0; index < received[0].size(); index++) begin
                if (received[0][index] === triangle_word(979, 457, 1533, 777, 659, 1011)) begin
                    old_count++;
                    if (new_count != 0) begin
                        in_order = 1'b0;
                    end
                end else if (received[0][index] === triangle_word(1043, 457, 1597, 777, 723, 1011)) begin
                    new_count++;
                end else begin
                    in_order = 1'b0;
                end
            end
            check(in_order && old_count > 0 && new_count > 0 && old_count + new_count == 40,
                  $sformatf("commit during traffic: %0d old, %0d new, in order %0b", old_count, new_count, in_order));
        end
        apb_write(table_address(2, 2), 32'd1000, error);
        apb_write(ADDR_CTRL, 32'h1, error);
        wait_status(0, 1'b0, "second commit acknowledged");
        send_beat(CLOSE_BEAT);
        wait_clk(40);
        flush_received();

        // binning rules, back in group (0, 0) with die 0
        send_beat(open_beat(0, 0));
        send_triangle(0, 0, 0, 0, 16384, 0, 0, 0, 10);
        wait_clk(40);
        expect_beats(8'hFF, triangle_word(0, 0, 16384, 0, 0, 10), "extent of exactly 1,024 pixels is kept");
        send_triangle(0, 0, 0, 0, 16385, 0, 0, 0, 10);
        send_triangle(0, 0, 0, 0, 10, 0, 0, 0, 16385);
        send_triangle(0, 0, -200, 0, 100, -200, 0, 0, -100);
        send_triangle(0, 0, 1024, 0, 100, 1100, 0, 0, 1200);
        send_triangle(0, 8192, 0, 0, 8300, 0, 0, 8192, 100);
        send_triangle(0, 0, 0, 0, 100, 0, 1, 0, 100);
        wait_clk(40);
        expect_beats(8'h00, 98'd0, "dropped and culled triangles send nothing");
        repeat (16) @(posedge pclk);
        expect_read(ADDR_DROP_OVERSIZE, 32'd2, "DROP_OVERSIZE");
        expect_read(ADDR_DROP_DIE, 32'd1, "DROP_DIE");
        expect_read(ADDR_CULLED, 32'd3, "CULLED");
        expect_read(ADDR_ERROR, 32'h3, "ERROR oversize and die");

        // orphans: two vertices before a close, then one before an open
        send_beat(vertex_beat(0, 10, 10));
        send_beat(vertex_beat(0, 20, 10));
        send_beat(CLOSE_BEAT);
        send_beat(vertex_beat(0, 30, 10));
        send_beat(RESERVED_BEAT);
        send_beat(open_beat(0, 0));
        wait_clk(40);
        expect_beats(8'hFF, CLOSE_WORD, "close after orphans");
        repeat (16) @(posedge pclk);
        expect_read(ADDR_DROP_ORPHAN, 32'd3, "DROP_ORPHAN");
        expect_read(ADDR_ERROR, 32'hF, "ERROR all four");
        expect_read(ADDR_TRIANGLES, 32'd44, "TRIANGLES");

        // a reserved beat between vertices leaves the triangle whole
        send_beat(vertex_beat(0, 100, 100));
        send_beat(RESERVED_BEAT);
        send_beat(vertex_beat(0, 200, 100));
        send_beat(vertex_beat(0, 100, 200));
        wait_clk(40);
        expect_beats(8'b0000_0001, triangle_word(100, 100, 200, 100, 100, 200), "reserved beat inside a triangle");
        send_beat(CLOSE_BEAT);
        wait_clk(40);
        expect_beats(8'hFF, CLOSE_WORD, "close of the group");

        // idle partitions lose their clocks, and one beat wakes one partition
        wait_status(6, 1'b1, "CORE_IDLE");
        wait_clk(30);
        check(dut.part_clk_en === 8'h00, $sformatf("all clk_en low when idle: %b", dut.part_clk_en));
        clk_en_seen = 8'h00;
        send_triangle(0, 1100, 100, 0, 1200, 100, 0, 1100, 200);
        wait_clk(40);
        check(clk_en_seen === 8'b0000_0010, $sformatf("only partition 1 woken: %b", clk_en_seen));
        expect_beats(8'b0000_0010, triangle_word(1100, 100, 1200, 100, 1100, 200), "beat to a stopped partition");
        send_beat(CLOSE_BEAT);
        wait_clk(40);
        expect_beats(8'hFF, CLOSE_WORD, "close wakes all eight");
        wait_clk(200);
        check(dut.part_clk_en === 8'h00, $sformatf("clk_en low again: %b", dut.part_clk_en));

        // Closes at every spacing, so that some of them meet a partition in
        // the very cycle its clk_en drops
        for (int spacing = 0; spacing < 48; spacing++) begin
            send_beat(CLOSE_BEAT);
            wait_clk(spacing);
        end
        wait_clk(100);
        flush_received();

        // CLEAR
        apb_write(ADDR_CTRL, 32'h4, error);
        check(!error, "CLEAR write");
        wait_status(1, 1'b0, "CLEAR done");
        repeat (20) @(posedge pclk);
        expect_read(ADDR_TRIANGLES, 32'd0, "TRIANGLES after CLEAR");
        expect_read(ADDR_ERROR, 32'd0, "ERROR after CLEAR");
        apb_read(12'h104, data, error);
        check(!error && data === 32'd0, "ACTIVE of partition 0 after CLEAR");

        // BIST refused while a vertex is pending
        send_beat(vertex_beat(0, 10, 10));
        wait_clk(20);
        apb_write(ADDR_CTRL, 32'h2, error);
        check(error, "BIST_START refused while not idle");
        wait_status(5, 1'b1, "BIST_REFUSED");
        send_beat(CLOSE_BEAT);
        wait_clk(200);

        // BIST accepted when idle; vtx_ready stays low while it runs
        wait_status(6, 1'b1, "CORE_IDLE before BIST");
        apb_write(ADDR_CTRL, 32'h2, error);
        check(!error, "BIST_START accepted while idle");
        apb_read(ADDR_STATUS, data, error);
        check(data[5] === 1'b0, "BIST_REFUSED cleared by the next start");
        wait_status(3, 1'b1, "BIST_DONE");
        apb_read(ADDR_STATUS, data, error);
        check(data[2] === 1'b0 && data[4] === (data[23:16] != 8'd0),
              $sformatf("BIST status consistent: 0x%08h", data));
        $display("BIST_FAIL_PART 0x%02h", data[23:16]);

        // rst_n alone: reads refused, table kept, counters cleared
        send_triangle(0, 100, 100, 0, 200, 100, 0, 100, 200);
        wait_clk(50);
        repeat (16) @(posedge pclk);
        expect_read(ADDR_TRIANGLES, 32'd1, "TRIANGLES before rst_n");
        flush_received();
        rst_n = 1'b0;
        repeat (3) @(posedge pclk);
        apb_read(ADDR_ERROR, data, error);
        check(error && data === 32'd0, "core register read during rst_n");
        expect_read(ADDR_ID, 32'h5241_0002, "ID during rst_n");
        apb_write(ADDR_CTRL, 32'h2, error);
        check(error, "BIST_START during rst_n");
        apb_write(ADDR_CTRL, 32'h1, error);
        check(!error, "COMMIT during rst_n is taken and stays pending");
        apb_write(table_address(5, 0), 32'h0001_0000, error);
        check(error, "table write against a commit pending in rst_n");
        apb_read(ADDR_STATUS, data, error);
        check(error, "STATUS read during rst_n");
        rst_n = 1'b1;
        wait_status(0, 1'b0, "commit pending through rst_n is captured after it");
        repeat (8) @(posedge pclk);
        expect_read(ADDR_TRIANGLES, 32'd0, "TRIANGLES after rst_n");
        wait_status(7, 1'b1, "TABLE_VALID kept through rst_n");
        send_beat(open_beat(0, 0));
        send_triangle(2, 160, 320, 2, 800, 320, 2, 160, 960);
        wait_clk(40);
        expect_beats(8'b0000_0011, triangle_word(979, 457, 1533, 777, 659, 1011), "die 2 after rst_n");

        // presetn alone: the shadow and the core are kept, reads wait for a refresh
        presetn = 1'b0;
        repeat (3) @(posedge pclk);
        presetn = 1'b1;
        apb_access(1'b0, ADDR_TRIANGLES, 32'd0, data, error, waits);
        check(!error && data === 32'd1 && waits > 0, $sformatf("TRIANGLES after presetn: %0d waits %0d", data, waits));
        expect_read(table_address(2, 0), 32'(COS_30), "shadow kept through presetn");
        wait_status(7, 1'b1, "TABLE_VALID kept through presetn");

        $display("rast_top_smoke: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("rast_top_smoke failed");
        end
        $finish;
    end

    initial begin
        #200_000_000;
        $error("rast_top_smoke: time-out");
        $finish;
    end

endmodule
