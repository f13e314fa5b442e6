// rast_part for mutant 22, with test_mode and scan_en low as in functional mode

module part_gate (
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
    input  logic [2:0]  part_id,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    localparam bit FUNCTIONAL = 1'b1;

    always_comb begin
        if (FUNCTIONAL)
            assume (!test_mode && !scan_en);
    end

    rast_part_SIDE u_part (
        .clk         (clk),
        .rst_n       (rst_n),
        .tri_valid   (tri_valid),
        .tri_ready   (tri_ready),
        .tri_data    (tri_data),
        .cov_valid   (cov_valid),
        .cov_ready   (cov_ready),
        .cov_data    (cov_data),
        .cov_last    (cov_last),
        .cov_blank   (cov_blank),
        .clk_en      (clk_en),
        .busy        (busy),
        .stat_block  (stat_block),
        .stat_active (stat_active),
        .stat_stall  (stat_stall),
        .bist_start  (bist_start),
        .bist_done   (bist_done),
        .bist_fail   (bist_fail),
        .part_id     (part_id),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );

endmodule
