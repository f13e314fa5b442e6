// Four-state reset check: no control output of rast_top or its partitions is unknown after reset

`timescale 1ns/1ps

`define PART_CONTROL(p) { \
    dut.u_part_``p``.tri_ready, \
    dut.u_part_``p``.busy, \
    dut.u_part_``p``.cov_valid, \
    dut.u_part_``p``.cov_last, \
    dut.u_part_``p``.cov_blank, \
    dut.u_part_``p``.bist_done, \
    dut.u_part_``p``.stat_block, \
    dut.u_part_``p``.stat_active, \
    dut.u_part_``p``.stat_stall, \
    dut.u_part_``p``.clk_en }

module reset_xcheck_tb;

    localparam string PART_NAMES [10] = '{"clk_en", "stat_stall", "stat_active", "stat_block", "bist_done",
                                          "cov_blank", "cov_last", "cov_valid", "busy", "tri_ready"};

    // Checks start at this clock edge after power-up and never stop
    localparam int CORE_SETTLE = 8;
    localparam int APB_SETTLE = 2;

    // Clocks at their functional periods
    logic clk = 1'b0;
    logic pclk = 1'b0;

    always #0.444 clk = ~clk;

    initial begin
        #2.5;
        forever #5.0 pclk = ~pclk;
    end

    // Design, every input known. The vertex link stays idle.
    logic        rst_n = 1'b0;
    logic        presetn = 1'b0;
    logic [11:0] apb_paddr = 12'd0;
    logic        apb_psel = 1'b0;
    logic        apb_penable = 1'b0;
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
        .vtx_valid   (1'b0),
        .vtx_ready   (vtx_ready),
        .vtx_data    (64'd0),
        .apb_paddr   (apb_paddr),
        .apb_psel    (apb_psel),
        .apb_penable (apb_penable),
        .apb_pwrite  (1'b0),
        .apb_pwdata  (32'd0),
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

    // Partition pins
    wire [9:0] part_control [8];

    assign part_control[0] = `PART_CONTROL(0);
    assign part_control[1] = `PART_CONTROL(1);
    assign part_control[2] = `PART_CONTROL(2);
    assign part_control[3] = `PART_CONTROL(3);
    assign part_control[4] = `PART_CONTROL(4);
    assign part_control[5] = `PART_CONTROL(5);
    assign part_control[6] = `PART_CONTROL(6);
    assign part_control[7] = `PART_CONTROL(7);

    // APB reads, back to back
    // An idle bus hides the state behind pready and pslverr, so the bench
    // keeps reading ID, STATUS, ERROR and an unmapped address, which errors.
    // Like any APB master it is itself reset by presetn.
    localparam logic [11:0] READ_ADDRESSES [4] = '{12'h000, 12'h008, 12'h00C, 12'h7F0};
    localparam int APB_WAIT_LIMIT = 200;

    int address_index = 0;
    int apb_wait = 0;
    int apb_reads = 0;
    bit apb_stuck = 0;

    always @(posedge pclk) begin
        if (presetn !== 1'b1) begin
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
        end else if (!apb_psel) begin
            apb_psel <= 1'b1;
            apb_paddr <= READ_ADDRESSES[address_index];
        end else if (!apb_penable) begin
            apb_penable <= 1'b1;
            apb_wait = 0;
        end else if (apb_pready === 1'b1) begin
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_reads++;
            address_index = (address_index + 1) % 4;
        end else if (++apb_wait == APB_WAIT_LIMIT) begin
            apb_stuck = 1;
            $display("APB read of %h still waits after %0d pclk cycles at %0t", apb_paddr, APB_WAIT_LIMIT, $time);
        end
    end

    // Checking
    bit core_armed = 0;
    bit apb_armed = 0;
    int core_edges = 0;
    int apb_edges = 0;
    int core_checked = 0;
    int apb_checked = 0;
    int unknowns = 0;
    bit after_core_release = 0;
    bit after_apb_release = 0;
    int release_checks = 0;

    task automatic report_unknown(string name, logic value);
        unknowns++;
        if (unknowns <= 10)
            $display("unknown: %s = %b at %0t", name, value, $time);
    endtask

    // Power-up asserts both resets at time 0, so the checks start a fixed
    // number of edges from the start, whether or not a reset came.
    always @(posedge clk) begin
        core_edges++;
        if (core_edges >= CORE_SETTLE)
            core_armed = 1;
    end

    always @(posedge pclk) begin
        apb_edges++;
        if (apb_edges >= APB_SETTLE)
            apb_armed = 1;
    end

    // Sampled half a period after each edge, when the outputs have settled
    always @(negedge clk) begin
        if (core_armed) begin
            core_checked++;
            if ($isunknown(vtx_ready))
                report_unknown("vtx_ready", vtx_ready);
            for (int p = 0; p < 8; p++) begin
                for (int bit_index = 0; bit_index < 10; bit_index++) begin
                    if ($isunknown(part_control[p][bit_index]))
                        report_unknown($sformatf("u_part_%0d.%s", p, PART_NAMES[bit_index]), part_control[p][bit_index]);
                end
            end
            if (after_core_release) begin
                release_checks++;
                after_core_release = 0;
            end
        end
    end

    always @(negedge pclk) begin
        if (apb_armed) begin
            apb_checked++;
            if ($isunknown(apb_pready))
                report_unknown("apb_pready", apb_pready);
            if ($isunknown(apb_pslverr))
                report_unknown("apb_pslverr", apb_pslverr);
            if (after_apb_release) begin
                release_checks++;
                after_apb_release = 0;
            end
        end
    end

    // Resets are released half a period away from their clock's rising edge
    task automatic release_core();
        @(negedge clk);
        rst_n = 1'b1;
        after_core_release = 1;
    endtask

    task automatic release_apb();
        @(negedge pclk);
        presetn = 1'b1;
        after_apb_release = 1;
    endtask

    // A reset named by +hold_off=NAME is never asserted, which must fail.
    string hold_off = "";

    initial begin
        lane_pkg::init_lanes();
        void'($value$plusargs("hold_off=%s", hold_off));
        if (hold_off == "rst_n")
            rst_n = 1'b1;
        if (hold_off == "presetn")
            presetn = 1'b1;

        // Power-up: both resets together, released apart
        repeat (120) @(posedge clk);
        if (hold_off != "rst_n")
            release_core();
        repeat (3) @(posedge pclk);
        if (hold_off != "presetn")
            release_apb();
        repeat (400) @(posedge clk);

        // rst_n alone
        if (hold_off != "rst_n") begin
            @(negedge clk);
            rst_n = 1'b0;
            repeat (40) @(posedge clk);
            release_core();
            repeat (300) @(posedge clk);
        end

        // presetn alone
        if (hold_off != "presetn") begin
            @(negedge pclk);
            presetn = 1'b0;
            repeat (5) @(posedge pclk);
            release_apb();
            repeat (30) @(posedge pclk);
        end

        // Verdict
        $display("%0d clk and %0d pclk cycles checked, %0d of them first cycles after a release, %0d APB reads, %0d unknown values",
                 core_checked, apb_checked, release_checks, apb_reads, unknowns);
        if (unknowns != 0 || core_checked == 0 || apb_checked == 0 || release_checks != 4 || apb_reads == 0 || apb_stuck) begin
            $display("RESET XCHECK FAIL");
            $error("control outputs unknown after reset");
        end else begin
            $display("RESET XCHECK PASS");
        end
        $finish;
    end

endmodule
