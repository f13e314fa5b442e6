// Gate-level patch of the top for the per-SRAM MBIST result. It is
// synthesized on its own and merged into release 1.1's routed top by
// eco/top.tcl. Its inputs are the base's register outputs (each flop has
// only QN), port nets behind their buffers and the old next-state nets of
// the registers whose function changes, and its outputs replace those
// next-state nets. Every register that the amendment adds is here.

module top_patch (
    input  logic                  core_clk,
    input  logic                  pclk,
    input  logic                  hold_clk,
    input  logic                  snap_clk,

    input  logic                  rst_n,
    input  logic                  presetn,
    input  logic                  test_mode,
    input  logic                  core_reset_qn,
    input  logic                  apb_reset_qn,

    // spine
    input  logic [7:0][3:0]       part_fail_sram,

    // bist_ctl
    input  logic [1:0]            state_qn,
    input  logic [3:0]            hold_count_qn,
    input  logic                  core_idle_qn,
    input  logic [7:0]            done_dropped_qn,
    input  logic [7:0]            done_seen_qn,

    // perf
    input  logic                  stale_next_old,
    output logic                  stale_next,

    // apb_regs
    input  logic [11:0]           paddr,
    input  logic                  psel,
    input  logic                  penable,
    input  logic                  pwrite,
    input  logic                  pready_q_qn,
    input  logic                  ctrl_issued_qn,
    input  logic                  read_waiting_qn,
    input  logic                  read_refreshed_qn,
    input  logic                  snapshot_valid_qn,
    input  logic                  stale_seen_qn,
    input  logic                  core_up_qn,
    input  logic                  refresh_req_qn,
    input  logic                  ack_synced_qn,
    input  logic [31:0]           prdata_next_old,
    input  logic                  pslverr_next_old,
    input  logic                  pready_q_next_old,
    input  logic                  read_waiting_next_old,
    input  logic                  read_refreshed_next_old,
    input  logic                  ctrl_issued_next_old,
    output logic [31:0]           prdata_next,
    output logic                  pslverr_next,
    output logic                  pready_q_next,
    output logic                  read_waiting_next,
    output logic                  read_refreshed_next,
    output logic                  ctrl_issued_next
);

    // resets as the synchronizers' test bypass gives them
    logic core_rst_n;
    logic apb_rst_n;

    assign core_rst_n = test_mode ? rst_n : !core_reset_qn;
    assign apb_rst_n = test_mode ? presetn : !apb_reset_qn;

    // spine return stages, bits 10 to 7
    // A stage that loads only when its word differs holds the same value
    // as one that loads every cycle, so these load every cycle.
    logic [3:0][7:0][3:0] return_stage;

    always_ff @(posedge core_clk) begin
        for (int column = 0; column < 4; column++) begin
            for (int p = 0; p < 8; p++) begin
                if (p % 4 == column) begin
                    return_stage[column][p] <= core_rst_n ? part_fail_sram[p] : 4'd0;
                end else if (p % 4 > column) begin
                    return_stage[column][p] <= core_rst_n ? return_stage[column + 1][p] : 4'd0;
                end
            end
        end
    end

    // bist_ctl capture
    localparam logic [1:0] STATE_HOLD = 2'd1;
    localparam logic [1:0] STATE_RUN = 2'd2;

    logic [1:0]  state;
    logic        start_accepted;
    logic        run_finished;
    logic [31:0] bist_fail_sram;
    logic        bist_fail_sram_load;

    assign state = ~state_qn;
    assign start_accepted = (state == STATE_HOLD) && (hold_count_qn == 4'hF) && !core_idle_qn;
    assign run_finished = (state == STATE_RUN) && (done_dropped_qn == 8'h00) && (done_seen_qn == 8'h00);
    assign bist_fail_sram_load = core_rst_n && (start_accepted || run_finished);

    always_ff @(posedge core_clk) begin
        if (!core_rst_n || start_accepted) begin
            bist_fail_sram <= 32'd0;
        end else if (run_finished) begin
            bist_fail_sram <= return_stage[0];
        end
    end

    // perf: hold copy on the refresh's gated clock, and the stale term
    logic [31:0] hold_fail_sram;

    always_ff @(posedge hold_clk) begin
        hold_fail_sram <= bist_fail_sram;
    end

    assign stale_next = stale_next_old || bist_fail_sram_load;

    // apb_regs: snapshot copy on the refresh-done gated clock
    logic [31:0] snap_fail_sram;

    always_ff @(posedge snap_clk) begin
        snap_fail_sram <= hold_fail_sram;
    end

    // Reads of 0x024 and of ID
    // The base answers 0x024 with an error, as an unmapped address, and ID
    // with 0x5241_0001. Every other access keeps the base's next state.
    logic evaluate;
    logic read_fail_sram;
    logic read_id;
    logic core_up;
    logic refresh_wanted;
    logic refresh_done;
    logic must_wait;

    assign evaluate = psel && (!penable || pready_q_qn);
    assign read_fail_sram = evaluate && !pwrite && (paddr == 12'h024);
    assign read_id = evaluate && !pwrite && (paddr == 12'h000);
    assign core_up = !core_up_qn;
    assign refresh_wanted = snapshot_valid_qn || !stale_seen_qn || !read_waiting_qn;
    assign refresh_done = !refresh_req_qn && !ack_synced_qn;
    assign must_wait = refresh_wanted && read_refreshed_qn;

    always_comb begin
        prdata_next = prdata_next_old;
        pslverr_next = pslverr_next_old;
        pready_q_next = pready_q_next_old;
        read_waiting_next = read_waiting_next_old;
        read_refreshed_next = read_refreshed_next_old;
        ctrl_issued_next = ctrl_issued_next_old;
        if (read_id) begin
            prdata_next[1:0] = {apb_rst_n, 1'b0};
        end
        if (read_fail_sram) begin
            if (!apb_rst_n) begin
                prdata_next = 32'd0;
                pslverr_next = 1'b0;
                pready_q_next = 1'b0;
                ctrl_issued_next = 1'b0;
            end else if (!core_up) begin
                prdata_next = 32'd0;
                pslverr_next = 1'b1;
                pready_q_next = 1'b1;
                ctrl_issued_next = 1'b0;
            end else if (must_wait) begin
                prdata_next = 32'd0;
                pslverr_next = 1'b0;
                pready_q_next = 1'b0;
                ctrl_issued_next = !ctrl_issued_qn;
            end else begin
                prdata_next = snap_fail_sram;
                pslverr_next = 1'b0;
                pready_q_next = 1'b1;
                ctrl_issued_next = 1'b0;
            end
            if (!apb_rst_n || !core_up) begin
                read_waiting_next = 1'b0;
                read_refreshed_next = 1'b0;
            end else if (must_wait) begin
                read_waiting_next = !refresh_done;
                read_refreshed_next = refresh_done;
            end else begin
                read_waiting_next = !read_waiting_qn;
                read_refreshed_next = !read_refreshed_qn;
            end
        end
    end

endmodule
