// The tester checks one block a cycle in two stages. blk_a and blk_b arrive a
// cycle ahead of their block, so beside the block register we hold A and the
// odd multiples of B. Stage 1 then forms each row sum with a single add and
// expands the column offsets from the block's own A, and stage 2 tests every
// pixel against the three edges and registers the coverage write. Because
// every offset is a multiple of 16, we compute on bits [23:4] of the 24-bit
// values.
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

  // Offsets of the block in the block register
  logic signed [16:0] block_a [3];
  logic signed [16:0] block_b [3];
  logic signed [19:0] b_times [3][3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 3; k++) begin
        block_a[k] <= '0;
        block_b[k] <= '0;
        for (int m = 0; m < 3; m++)
          b_times[k][m] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        block_a[k] <= blk_a[k];
        block_b[k] <= blk_b[k];
        for (int m = 0; m < 3; m++)
          b_times[k][m] <= 20'($signed(blk_b[k]) * (2 * m + 3));
      end
    end
  end

  // Stage 1: row sums and column offsets
  // Row r adds B times r, an odd multiple of B shifted left, so each row sum
  // is a single add. Column c takes A times c in the same way from the odd
  // multiples of A. Every column offset gets its own register to keep the
  // load on each to one column of tests.
  logic signed [19:0] row_offset [3][8];
  logic signed [19:0] row_sum [3][8];
  logic signed [19:0] col_offset [3][BLOCK_COLS];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      row_offset[k][0] = '0;
      row_offset[k][1] = 20'(block_b[k]);
      for (int r = 2; r < 8; r++) begin
        if (r % 2 == 1)
          row_offset[k][r] = b_times[k][r / 2 - 1];
        else
          row_offset[k][r] = row_offset[k][r / 2] <<< 1;
      end
      for (int r = 0; r < 8; r++)
        row_sum[k][r] = $signed(blk_value[k]) + row_offset[k][r];

      col_offset[k][0] = '0;
      for (int c = 1; c < BLOCK_COLS; c++) begin
        if (c % 2 == 1)
          col_offset[k][c] = 20'(block_a[k] * c);
        else
          col_offset[k][c] = col_offset[k][c / 2] <<< 1;
      end
    end
  end

  logic               t1_valid;
  logic               t1_buf;
  logic [COL_BITS-1:0] t1_col;
  logic [2:0]         t1_row;
  logic               t1_tok_valid;
  logic [1:0]         t1_tok_kind;
  logic signed [19:0] t1_row_sum [3][8];
  logic signed [19:0] t1_col_offset [3][1:BLOCK_COLS-1];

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
        for (int c = 1; c < BLOCK_COLS; c++)
          t1_col_offset[k][c] <= '0;
      end
    end else begin
      t1_valid <= blk_valid;
      t1_buf <= blk_buf;
      t1_col <= blk_col;
      t1_row <= blk_row;
      t1_tok_valid <= blk_tok_valid;
      t1_tok_kind <= blk_tok_kind;
      t1_row_sum <= row_sum;
      for (int k = 0; k < 3; k++)
        for (int c = 1; c < BLOCK_COLS; c++)
          t1_col_offset[k][c] <= col_offset[k][c];
    end
  end

  // Stage 2: pixel tests
  logic [7:0][BLOCK_COLS-1:0] covered;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int c = 0; c < BLOCK_COLS; c++) begin
        covered[r][c] = 1'b1;
        for (int k = 0; k < 3; k++) begin
          if (c == 0) begin
            if (t1_row_sum[k][r] < 20'sd0)
              covered[r][c] = 1'b0;
          end else if (t1_row_sum[k][r] + t1_col_offset[k][c] < 20'sd0) begin
            covered[r][c] = 1'b0;
          end
        end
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
