// The walker steps the three edge values over a triangle's blocks, one block a
// cycle, row by row and left to right, and loads the next item in the cycle
// after the last block so that triangles follow without a bubble. The first
// item of each tile waits here until its coverage buffer is free, and the
// walker then claims that buffer until the tile-end token has passed. Tokens
// and triangles that walk no block take one cycle.
module walker #(
  parameter int BLOCK_COLS = 8,
  localparam int COL_BITS = $clog2(64 / BLOCK_COLS)
) (
  input  logic                       clk,
  input  logic                       rst_n,

  input  logic                       setup_valid,
  output logic                       setup_ready,
  input  logic [1:0]                 setup_kind,
  input  logic                       setup_buf,
  input  logic                       setup_empty,
  input  logic [COL_BITS-1:0]        setup_col_lo,
  input  logic [COL_BITS-1:0]        setup_col_hi,
  input  logic [2:0]                 setup_row_lo,
  input  logic [2:0]                 setup_row_hi,
  input  logic [2:0][16:0]           setup_a,
  input  logic [2:0][16:0]           setup_b,
  input  logic [2:0][30:0]           setup_e,
  input  logic                       setup_active,

  input  logic [1:0]                 buf_busy,
  output logic [1:0]                 claim,

  output logic                       blk_valid,
  output logic                       blk_buf,
  output logic [COL_BITS-1:0]        blk_col,
  output logic [2:0]                 blk_row,
  output logic [2:0][19:0]           blk_value,
  output logic [2:0][16:0]           blk_a,
  output logic [2:0][16:0]           blk_b,
  output logic                       blk_tok_valid,
  output logic [1:0]                 blk_tok_kind,

  output logic                       blk_pulse,
  output logic                       dp_active
);

  localparam logic [1:0] KIND_TRIANGLE = 2'd0;
  localparam logic [1:0] KIND_TILE_END = 2'd1;
  localparam int COL_SHIFT = $clog2(BLOCK_COLS);

  // Walk state
  logic                walking;
  logic                token;
  logic [1:0]          token_kind;
  logic                walk_buf;
  logic [1:0]          owned;
  logic [COL_BITS-1:0] col, col_lo, col_hi;
  logic [2:0]          row, row_hi;
  logic signed [16:0]  a [3];
  logic signed [16:0]  b [3];
  logic signed [30:0]  value [3];
  logic signed [30:0]  next_row [3];

  // Load point and buffer hold
  logic row_end, last_block, free_slot, buffer_ok, take;

  assign row_end = col == col_hi;
  assign last_block = row_end && row == row_hi;
  assign free_slot = !walking || last_block;
  assign buffer_ok = owned[setup_buf] || !buf_busy[setup_buf];
  assign take = setup_valid && free_slot && buffer_ok;
  assign setup_ready = free_slot && buffer_ok;

  always_comb begin
    claim = '0;
    claim[setup_buf] = take && !owned[setup_buf];
  end

  // Edge steps
  // The loop is a single add and a mux. We keep the value of the first block
  // of the next row ready in next_row, so a row end only selects it, and the
  // next row's start is added while the row is walked. There is no saturation
  // in the loop. Every value loaded into value lies in the box and is exact in
  // 31 bits, and the sums past the box, which may wrap, are never loaded.
  logic signed [30:0] right_value [3];
  logic signed [30:0] down_value [3];
  logic signed [30:0] first_down [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      right_value[k] = value[k] + (31'(a[k]) <<< (4 + COL_SHIFT));
      down_value[k] = next_row[k] + (31'(b[k]) <<< 7);
      first_down[k] = 31'(setup_e[k]) + (31'(signed'(setup_b[k])) <<< 7);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      token <= 1'b0;
      token_kind <= '0;
      walk_buf <= 1'b0;
      owned <= '0;
      col <= '0;
      col_lo <= '0;
      col_hi <= '0;
      row <= '0;
      row_hi <= '0;
      for (int k = 0; k < 3; k++) begin
        a[k] <= '0;
        b[k] <= '0;
        value[k] <= '0;
        next_row[k] <= '0;
      end
    end else if (take) begin
      walking <= setup_kind == KIND_TRIANGLE && !setup_empty;
      token <= setup_kind != KIND_TRIANGLE;
      token_kind <= setup_kind;
      walk_buf <= setup_buf;
      owned[setup_buf] <= setup_kind != KIND_TILE_END;
      col <= setup_col_lo;
      col_lo <= setup_col_lo;
      col_hi <= setup_col_hi;
      row <= setup_row_lo;
      row_hi <= setup_row_hi;
      for (int k = 0; k < 3; k++) begin
        a[k] <= setup_a[k];
        b[k] <= setup_b[k];
        value[k] <= setup_e[k];
        next_row[k] <= first_down[k];
      end
    end else begin
      token <= 1'b0;
      if (last_block) begin
        walking <= 1'b0;
      end else if (walking && row_end) begin
        col <= col_lo;
        row <= row + 3'd1;
        for (int k = 0; k < 3; k++) begin
          value[k] <= next_row[k];
          next_row[k] <= down_value[k];
        end
      end else if (walking) begin
        col <= col + COL_BITS'(1);
        for (int k = 0; k < 3; k++)
          value[k] <= right_value[k];
      end
    end
  end

  // Saturate to +/- 2^22 for the tester
  // The tester adds only multiples of 16, so it needs the saturated value
  // shifted right by 4 and no more.
  logic signed [23:0] value_sat [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      if (!value[k][30] && value[k][29:22] != '0)
        value_sat[k] = 24'sh40_0000;
      else if (value[k][30] && value[k][29:22] != '1)
        value_sat[k] = -24'sh40_0000;
      else
        value_sat[k] = value[k][23:0];
    end
  end

  // Block register
  // A and B leave from the walk state, one cycle ahead of the block, so the
  // tester can register their multiples beside blk_value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blk_valid <= 1'b0;
      blk_buf <= 1'b0;
      blk_col <= '0;
      blk_row <= '0;
      blk_value <= '0;
      blk_tok_valid <= 1'b0;
      blk_tok_kind <= '0;
    end else begin
      blk_valid <= walking;
      blk_buf <= walk_buf;
      blk_col <= col;
      blk_row <= row;
      blk_tok_valid <= token;
      blk_tok_kind <= token_kind;
      for (int k = 0; k < 3; k++)
        blk_value[k] <= value_sat[k][23:4];
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      blk_a[k] = a[k];
      blk_b[k] = b[k];
    end
  end

  assign blk_pulse = walking;
  assign dp_active = walking || setup_active;

endmodule
