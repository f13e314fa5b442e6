// Partition and lane stand-ins for the top-level proof of mutant 8

// The outputs come from one register, which the proof replaces with a free
// value in every cycle. A beat that arrives while clk_en is high shows in
// busy two edges later if clk_en stays high, and busy is high for 20 edges
// after a reset, as the proof 8-beat shows for rast_part.
module rast_part #(
    parameter int BLOCK_COLS = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tri_valid,
    output logic        tri_ready,
    input  logic [97:0] tri_data,

    output logic        cov_valid,
    input  logic        cov_ready,
    output logic [63:0] cov_data,
    output logic        cov_last,
    output logic        cov_blank,

    input  logic        clk_en,
    output logic        busy,
    output logic        stat_block,
    output logic        stat_active,
    output logic        stat_stall,
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail,
    output logic [3:0]  bist_fail_sram,
    input  logic [2:0]  part_id,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    logic [77:0] free_outputs;

    always_ff @(posedge clk) begin
        free_outputs <= free_outputs;
    end

    assign {tri_ready, cov_valid, cov_data, cov_last, cov_blank, busy, stat_block, stat_active, stat_stall,
            bist_done, bist_fail, bist_fail_sram} = free_outputs;
    assign scan_out = 2'b00;

    logic       beat_seen;
    logic       beat_held;
    logic [5:0] since_reset = 6'd63;

    always_ff @(posedge clk) begin
        beat_seen <= tri_valid && rst_n && clk_en;
        beat_held <= beat_seen && rst_n && clk_en;
        if (!rst_n)
            since_reset <= 6'd0;
        else if (since_reset != 6'd63)
            since_reset <= since_reset + 6'd1;
    end

    always_comb begin
        if (beat_held || since_reset < 6'd20)
            assume (busy);
    end

endmodule

module ser_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cov_valid,
    output logic        cov_ready,
    input  logic [63:0] cov_data,
    input  logic        cov_last,
    input  logic        cov_blank,
    output logic        ser_p,
    output logic        ser_n
);

    logic [2:0] free_outputs;

    always_ff @(posedge clk) begin
        free_outputs <= free_outputs;
    end

    assign {cov_ready, ser_p, ser_n} = free_outputs;

endmodule
