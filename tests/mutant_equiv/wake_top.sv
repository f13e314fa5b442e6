// Top level for mutant 8, with pclk edges at least PCLK_CYCLES clk cycles apart

module wake_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        pclk_tick,
    input  logic        presetn,

    input  logic        vtx_valid,
    output logic        vtx_ready,
    input  logic [63:0] vtx_data,

    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic [7:0]  ser_p,
    output logic [7:0]  ser_n,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [17:0] scan_in,
    output logic [17:0] scan_out
);

    // The registers on pclk load only where pclk_tick is high (see clock_enable.py)
    localparam int PCLK_CYCLES = 9;

    // Functional mode, and presetn only at power-up
    localparam bit FUNCTIONAL = 1'b1;
    localparam bit APB_RESET_ONCE = 1'b1;

    // Both resets at power-up, with a pclk edge in the APB reset
    logic [4:0] since_tick;
    logic       started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
        if (pclk_tick)
            since_tick <= 5'd0;
        else if (since_tick != 5'd31)
            since_tick <= since_tick + 5'd1;
    end

    always_comb begin
        if (!started)
            assume (!rst_n && !presetn && pclk_tick);
        if (pclk_tick)
            assume (since_tick >= 5'(PCLK_CYCLES - 1));
        if (FUNCTIONAL)
            assume (!test_mode && !scan_en);
        if (APB_RESET_ONCE && started)
            assume (presetn);
    end

    // Lemmas of the proof of mutant 8
    // The mutant's column wake differs from the RTL's only after partition
    // 4's clk_en leaves the spine last. The wake lemma says that a STATUS
    // change then came at most CHANGE_TICKS core edges before, at least
    // CLEAN_TICKS edges after a core reset and with none since, or that
    // another wake term is up. The refresh lemma says that the refresh terms
    // stay up for CHANGE_TICKS edges after such a change. A core reset can
    // drop the acknowledge while the request stays up, and the refresh that
    // follows it ends early, which CLEAN_TICKS leaves out. LEMMAS checks the
    // refresh lemma (1) or the wake lemma (2), or assumes both (3).
    localparam int LEMMAS = 0;
    localparam int CHANGE_TICKS = 18;
    localparam int CLEAN_TICKS = 16;

    logic [5:0] since_change = 6'd63;
    logic [5:0] since_reset = 6'd0;
    logic       clean_change = 1'b0;
    logic [3:0] mutant_busy;
    logic       refresh_terms;
    logic       other_terms;
    logic       differs;
    logic       recent_change;

    always_ff @(posedge u_top.core_clk) begin
        if (u_top.u_perf.status_change)
            since_change <= 6'd0;
        else if (since_change != 6'd63)
            since_change <= since_change + 6'd1;
        if (!u_top.core_rst_n)
            since_reset <= 6'd0;
        else if (since_reset != 6'd63)
            since_reset <= since_reset + 6'd1;
        if (!u_top.core_rst_n)
            clean_change <= 1'b0;
        else if (u_top.u_perf.status_change)
            clean_change <= (since_reset >= 6'(CLEAN_TICKS));
        for (int column = 0; column < 4; column++) begin
            mutant_busy[column] <= (u_top.u_spine.stage_valid[column] != 8'h00)
                                   || ((u_top.u_spine.stage_clk_en[column] & ((column >= 2) ? 8'hEF : 8'hFF)) != 8'h00);
        end
    end

    assign refresh_terms = u_top.u_perf.snapshot_stale || u_top.refresh_acknowledge;
    assign other_terms = !u_top.core_rst_n || !u_top.table_loaded || (u_top.clk_en_request != 8'h00)
                         || !u_top.link_empty || u_top.xform_busy || u_top.assembly_busy || u_top.vertices_pending
                         || u_top.binner_beats_held || u_top.partitions_held || u_top.bist_hold
                         || u_top.command_acknowledge;
    assign differs = (u_top.u_spine.column_busy != 4'h0) && (mutant_busy == 4'h0);
    assign recent_change = (since_change <= 6'(CHANGE_TICKS)) && clean_change;

    if (LEMMAS == 1) begin : g_refresh_lemma
        always_comb begin
            if (recent_change)
                assert (refresh_terms || other_terms);
        end
    end else if (LEMMAS == 2) begin : g_wake_lemma
        always_comb begin
            if (differs)
                assert (recent_change || refresh_terms || other_terms);
        end
    end else if (LEMMAS == 3) begin : g_lemmas
        always_comb begin
            if (recent_change)
                assume (refresh_terms || other_terms);
            if (differs)
                assume (recent_change || refresh_terms || other_terms);
        end
    end

    // The binner's queue head stays until it is issued. QUEUE checks it (1) or assumes it (2).
    localparam int QUEUE = 0;

    logic       head_held = 1'b0;
    logic       head_close_held;
    logic [7:0] head_mask_held;
    logic       head_stays;

    always_ff @(posedge u_top.core_clk) begin
        head_held <= u_top.u_binner.head_valid && !u_top.u_binner.queue_pop && u_top.core_rst_n;
        head_close_held <= u_top.u_binner.head_close;
        head_mask_held <= u_top.u_binner.head_mask;
    end

    assign head_stays = !head_held || (u_top.u_binner.head_valid && u_top.u_binner.head_close == head_close_held
                                       && u_top.u_binner.head_mask == head_mask_held);

    if (QUEUE == 1) begin : g_queue_check
        always_comb assert (head_stays);
    end else if (QUEUE == 2) begin : g_queue_assume
        always_comb assume (head_stays);
    end

    rast_top_SIDE u_top (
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

endmodule
