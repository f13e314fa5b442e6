// Core side of the CTRL requests and the MBIST sequence. COMMIT and CLEAR act
// in the cycle the request is seen and are acknowledged at once. BIST_START
// first closes the vertex link and forces the partition clocks on for a few
// cycles, then starts MBIST in every partition if the core is idle, or
// refuses. The request is acknowledged with that decision.

module bist_ctl (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       command_request,
    input  logic       command_commit,
    input  logic       command_clear,
    input  logic       command_bist,
    output logic       command_accept,
    output logic       command_refused,

    output logic       capture,
    output logic       clear,

    input  logic       core_idle,
    input  logic [7:0] bist_done_seen,
    input  logic [7:0] bist_fail_seen,
    input  logic [7:0][3:0] bist_fail_sram_seen,

    output logic       bist_start,
    output logic       bist_hold,
    output logic       bist_running,
    output logic       bist_done,
    output logic       bist_fail,
    output logic [7:0] bist_fail_part,
    output logic [31:0] bist_fail_sram,
    output logic       bist_fail_sram_load
);

    // Long enough for vtx_ready to fall, for a last beat to show in core_idle,
    // and for the forced clk_en to reach every partition two cycles ahead of
    // bist_start, which follows it down the same spine stages
    localparam logic [3:0] HOLD_CYCLES = 4'd8;

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_HOLD,
        STATE_RUN
    } state_t;

    state_t     state;
    logic [3:0] hold_count;
    logic [7:0] done_dropped;
    logic       first_sight;
    logic       decide;
    logic       refuse_now;

    assign first_sight = command_request && (state != STATE_HOLD);
    assign capture = first_sight && command_commit;
    assign clear = first_sight && command_clear;
    assign decide = (state == STATE_HOLD) && (hold_count == 4'd0);
    assign refuse_now = first_sight && command_bist && (state == STATE_RUN);

    always_comb begin
        command_accept = 1'b0;
        if (first_sight && (!command_bist || state == STATE_RUN)) begin
            command_accept = 1'b1;
        end
        if (command_request && decide) begin
            command_accept = 1'b1;
        end
    end

    // Load strobe of bist_fail_sram, for the snapshot's stale flag
    // It repeats the conditions of the accepted start and the end of a run
    // below, and must change with them.
    assign bist_fail_sram_load = rst_n && ((decide && core_idle)
                                           || (state == STATE_RUN && done_dropped == 8'hFF && bist_done_seen == 8'hFF));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            hold_count <= 4'd0;
            done_dropped <= 8'd0;
            command_refused <= 1'b0;
            bist_start <= 1'b0;
            bist_hold <= 1'b0;
            bist_running <= 1'b0;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
            bist_fail_part <= 8'd0;
            bist_fail_sram <= 32'd0;
        end else begin
            bist_start <= 1'b0;
            if (refuse_now) begin
                command_refused <= 1'b1;
            end else if (first_sight && command_bist) begin
                command_refused <= 1'b0;
            end
            case (state)
                STATE_IDLE: begin
                    if (first_sight && command_bist) begin
                        state <= STATE_HOLD;
                        hold_count <= HOLD_CYCLES;
                        bist_hold <= 1'b1;
                    end
                end
                STATE_HOLD: begin
                    if (hold_count != 4'd0) begin
                        hold_count <= hold_count - 4'd1;
                    end else if (core_idle) begin
                        state <= STATE_RUN;
                        bist_start <= 1'b1;
                        bist_running <= 1'b1;
                        bist_done <= 1'b0;
                        bist_fail <= 1'b0;
                        bist_fail_part <= 8'd0;
                        bist_fail_sram <= 32'd0;
                        done_dropped <= 8'd0;
                        command_refused <= 1'b0;
                    end else begin
                        state <= STATE_IDLE;
                        bist_hold <= 1'b0;
                        command_refused <= 1'b1;
                    end
                end
                STATE_RUN: begin
                    // A partition's done from the previous run stays up until
                    // bist_start reaches it, so wait to see each one drop first
                    done_dropped <= done_dropped | ~bist_done_seen;
                    if (done_dropped == 8'hFF && bist_done_seen == 8'hFF) begin
                        state <= STATE_IDLE;
                        bist_hold <= 1'b0;
                        bist_running <= 1'b0;
                        bist_done <= 1'b1;
                        bist_fail <= (bist_fail_seen != 8'h00);
                        bist_fail_part <= bist_fail_seen;
                        bist_fail_sram <= bist_fail_sram_seen;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
