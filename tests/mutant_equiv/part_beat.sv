// rast_part for the proof 8-beat: a beat that arrives while clk_en is high
// shows in busy after the partition's next edge, if clk_en is still high,
// and busy is high for 20 edges after a reset

module part_beat (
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

    rast_part u_part (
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

    // From a reset on
    logic       first = 1'b1;
    logic       beat_seen = 1'b0;
    logic       beat_held = 1'b0;
    logic [5:0] since_reset = 6'd63;

    always_ff @(posedge clk) begin
        first <= 1'b0;
        beat_seen <= tri_valid && rst_n && clk_en;
        beat_held <= beat_seen && rst_n && clk_en;
        if (!rst_n)
            since_reset <= 6'd0;
        else if (since_reset != 6'd63)
            since_reset <= since_reset + 6'd1;
    end

    always_comb begin
        if (first)
            assume (!rst_n);
        if (beat_held || since_reset < 6'd20)
            assert (busy);
    end

endmodule
