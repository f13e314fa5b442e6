// Triangle setup and walker wired as in rast_part, for mutant 102: the two sides of the miter take their
// own item kind and buffer, which agree while item_valid is high

module setup_walk (
    input  logic               clk,
    input  logic               rst_n,
    input  logic [2:0]         part_id,

    input  logic               item_valid,
    output logic               item_ready,
    input  logic [1:0]         item_kind_gold,
    input  logic               item_buf_gold,
    input  logic [1:0]         item_kind_mutant,
    input  logic               item_buf_mutant,
    input  logic [95:0]        item_tri,

    input  logic [1:0]         buf_busy,
    output logic [1:0]         claim,
    output logic               blk_valid,
    output logic               blk_buf,
    output logic [2:0]         blk_col,
    output logic [2:0]         blk_row,
    output logic [2:0][19:0]   blk_value,
    output logic [2:0][16:0]   blk_a,
    output logic [2:0][16:0]   blk_b,
    output logic               blk_tok_valid,
    output logic [1:0]         blk_tok_kind,
    output logic               blk_pulse,
    output logic               dp_active
);

    always_comb begin
        if (item_valid)
            assume ({item_kind_gold, item_buf_gold} == {item_kind_mutant, item_buf_mutant});
    end

    logic             setup_valid;
    logic             setup_ready;
    logic [1:0]       setup_kind;
    logic             setup_buf;
    logic             setup_empty;
    logic [2:0]       setup_col_lo;
    logic [2:0]       setup_col_hi;
    logic [2:0]       setup_row_lo;
    logic [2:0]       setup_row_hi;
    logic [2:0][16:0] setup_a;
    logic [2:0][16:0] setup_b;
    logic [2:0][30:0] setup_e;
    logic             setup_active;

    tri_setup #(.BLOCK_COLS(8)) u_tri_setup (
        .clk          (clk),
        .rst_n        (rst_n),
        .part_id      (part_id),
        .item_valid   (item_valid),
        .item_ready   (item_ready),
        .item_kind    (item_kind_SIDE),
        .item_buf     (item_buf_SIDE),
        .item_tri     (item_tri),
        .setup_valid  (setup_valid),
        .setup_ready  (setup_ready),
        .setup_kind   (setup_kind),
        .setup_buf    (setup_buf),
        .setup_empty  (setup_empty),
        .setup_col_lo (setup_col_lo),
        .setup_col_hi (setup_col_hi),
        .setup_row_lo (setup_row_lo),
        .setup_row_hi (setup_row_hi),
        .setup_a      (setup_a),
        .setup_b      (setup_b),
        .setup_e      (setup_e),
        .setup_active (setup_active)
    );

    walker #(.BLOCK_COLS(8)) u_walker (
        .clk           (clk),
        .rst_n         (rst_n),
        .setup_valid   (setup_valid),
        .setup_ready   (setup_ready),
        .setup_kind    (setup_kind),
        .setup_buf     (setup_buf),
        .setup_empty   (setup_empty),
        .setup_col_lo  (setup_col_lo),
        .setup_col_hi  (setup_col_hi),
        .setup_row_lo  (setup_row_lo),
        .setup_row_hi  (setup_row_hi),
        .setup_a       (setup_a),
        .setup_b       (setup_b),
        .setup_e       (setup_e),
        .setup_active  (setup_active),
        .buf_busy      (buf_busy),
        .claim         (claim),
        .blk_valid     (blk_valid),
        .blk_buf       (blk_buf),
        .blk_col       (blk_col),
        .blk_row       (blk_row),
        .blk_value     (blk_value),
        .blk_a         (blk_a),
        .blk_b         (blk_b),
        .blk_tok_valid (blk_tok_valid),
        .blk_tok_kind  (blk_tok_kind),
        .blk_pulse     (blk_pulse),
        .dp_active     (dp_active)
    );

endmodule
