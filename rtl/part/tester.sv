// The tester checks one block a cycle in two stages. Stage 1 adds the row
// offsets B * 16 * r to the block's edge values and expands the column offsets
// A * 16 * c from the block's own A, so each stage only uses offsets of the
// block it holds. Stage 2 tests every pixel against the three edges and
// registers the coverage write. Because every offset is a multiple of 16, we
// compute on bits [23:4] of the 24-bit values.
module tester #(
  parameter int BLOCK_COLS = 8,
  localparam int COL_BITS = $clog2(64 / BLOCK_COLS)
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       blk_valid,
  input  logic                       blk_buf,
  input  logic [COL_BITS-1:0]        blk_col,
  input  logic [2:0]                 blk_row,
  input  logic [2:0][19:0]           blk_value,
  input  logic [2:0][16:0]           blk_a,
  input  logic [2:0][16:0]           blk_b,
  input  logic                       blk_tok_valid,
  input  logic [1:0]                 blk_tok_kind,

  output logic                       wr_en,
  output logic                       wr_buf,
  output logic [5:0]                 wr_addr,
  output logic [63:0]                wr_mask,
  output logic                       tok_valid,
  output logic [1:0]                 tok_kind,
  output logic                       tok_buf
);

  localparam int ODD_COLS = BLOCK_COLS / 2;

  // Stage 1: row sums and column offsets
  // Only the odd column multiples are held. Even columns are shifts of them.
  logic signed [19:0] row_sum [3][8];
  logic signed [19:0] col_odd [3][ODD_COLS];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      for (int r = 0; r < 8; r++)
        row_sum[k][r] = $signed(blk_value[k]) + 20'($signed(blk_b[k]) * r);
      for (int m = 0; m < ODD_COLS; m++)
        col_odd[k][m] = 20'($signed(blk_a[k]) * (2 * m + 1));
    end
  end

  logic               t1_valid;
  logic               t1_buf;
  logic [COL_BITS-1:0] t1_col;
  logic [2:0]         t1_row;
  logic               t1_tok_valid;
  logic [1:0]         t1_tok_kind;
  logic signed [19:0] t1_row_sum [3][8];
  logic signed [19:0] t1_col_odd [3][ODD_COLS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t1_valid <= 1'b0;
      t1_buf <= 1'b0;
      t1_col <= '0;
      t1_row <= '0;
      t1_tok_valid <= 1'b0;
      t1_tok_kind <= '0;
      for (int k = 0; k < 3; k++) begin
        for (int r = 0; r < 8; r++)
          t1_row_sum[k][r] <= '0;
        for (int m = 0; m < ODD_COLS; m++)
          t1_col_odd[k][m] <= '0;
      end
    end else begin
      t1_valid <= blk_valid;
      t1_buf <= blk_buf;
      t1_col <= blk_col;
      t1_row <= blk_row;
      t1_tok_valid <= blk_tok_valid;
      t1_tok_kind <= blk_tok_kind;
      t1_row_sum <= row_sum;
      t1_col_odd <= col_odd;
    end
  end

  // Stage 2: column offsets of the block
  logic signed [19:0] col_offset [3][BLOCK_COLS];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      col_offset[k][0] = '0;
      for (int c = 1; c < BLOCK_COLS; c++) begin
        if (c % 2 == 1)
          col_offset[k][c] = t1_col_odd[k][c / 2];
        else
          col_offset[k][c] = col_offset[k][c / 2] <<< 1;
      end
    end
  end

  // Stage 2: pixel tests
  logic [7:0][BLOCK_COLS-1:0] covered;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < BLOCK_COLS; c++) begin
        covered[r][c] = 1'b1;
        for (int k = 0; k < 3; k++)
          if (t1_row_sum[k][r] + col_offset[k][c] < 20'sd0)
            covered[r][c] = 1'b0;
      end
    end
  end

  // Placement in the 8 x 8 word
  logic [5:0]  word_addr;
  logic [63:0] word_mask;

  always_comb begin
    word_mask = '0;
    if (BLOCK_COLS == 8) begin
      word_addr = {t1_row, 3'(t1_col)};
      for (int r = 0; r < 8; r++)
        word_mask[8*r +: 8] = 8'(covered[r]);
    end else begin
      word_addr = {t1_row, 3'(t1_col >> 1)};
      for (int r = 0; r < 8; r++)
        word_mask[8*r + 4*t1_col[0] +: 4] = 4'(covered[r]);
    end
  end

  // Write stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_buf <= 1'b0;
      wr_addr <= '0;
      wr_mask <= '0;
      tok_valid <= 1'b0;
      tok_kind <= '0;
      tok_buf <= 1'b0;
    end else begin
      wr_en <= t1_valid;
      wr_buf <= t1_buf;
      wr_addr <= word_addr;
      wr_mask <= word_mask;
      tok_valid <= t1_tok_valid;
      tok_kind <= t1_tok_kind;
      tok_buf <= t1_buf;
    end
  end

endmodule
