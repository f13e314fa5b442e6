// Triangle setup, one item a cycle in three stages. Stage 1 forms A and B of
// the three edges, the cross products xa * yb - xb * ya and the pixel range of
// the box clipped to the tile. Stage 2 sums the doubled area and the terms of
// the first block's sample position, and stage 3 adds them into the edge values
// with the orientation and the top-left bias folded in. We keep edge values
// modulo 2^31, which is exact because every value the walker uses lies within
// +/- 2^30.
module tri_setup #(
  parameter int BLOCK_COLS = 8,
  localparam int COL_BITS = $clog2(64 / BLOCK_COLS)
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [2:0]                 part_id,

  input  logic                       item_valid,
  output logic                       item_ready,
  input  logic [1:0]                 item_kind,
  input  logic                       item_buf,
  input  logic [95:0]                item_tri,

  output logic                       setup_valid,
  input  logic                       setup_ready,
  output logic [1:0]                 setup_kind,
  output logic                       setup_buf,
  output logic                       setup_empty,
  output logic [COL_BITS-1:0]        setup_col_lo,
  output logic [COL_BITS-1:0]        setup_col_hi,
  output logic [2:0]                 setup_row_lo,
  output logic [2:0]                 setup_row_hi,
  output logic [2:0][16:0]           setup_a,
  output logic [2:0][16:0]           setup_b,
  output logic [2:0][30:0]           setup_e,
  output logic                       setup_active
);

  localparam logic [1:0] KIND_TRIANGLE = 2'd0;
  localparam int COL_SHIFT = $clog2(BLOCK_COLS);

  // Partition strap
  // It is sampled in reset as well, with no reset of its own, so an item in the
  // first cycle after reset already sees the strap.
  logic [2:0] tile_part;

  always_ff @(posedge clk)
    tile_part <= part_id;

  // Pipeline advance
  logic advance;
  assign advance = !setup_valid || setup_ready;
  assign item_ready = advance;

  // Vertices
  logic signed [15:0] vx [3];
  logic signed [15:0] vy [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      vx[k] = item_tri[32*k +: 16];
      vy[k] = item_tri[32*k + 16 +: 16];
    end
  end

  // Stage 1: edges and cross products
  // The cross product xa * yb - xb * ya is taken in group coordinates and in
  // two halves of the y operand (low byte unsigned, high byte signed), so that
  // each half fits one stage. The tile offset is added in stage 2.
  logic signed [24:0] cross_low [3];
  logic signed [24:0] cross_high [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      cross_low[k] = vx[k] * $signed({1'b0, vy[(k+1)%3][7:0]})
                   - vx[(k+1)%3] * $signed({1'b0, vy[k][7:0]});
      cross_high[k] = vx[k] * $signed(vy[(k+1)%3][15:8]) - vx[(k+1)%3] * $signed(vy[k][15:8]);
    end
  end

  logic               s1_valid;
  logic [1:0]         s1_kind;
  logic               s1_buf;
  logic signed [16:0] s1_a [3];
  logic signed [16:0] s1_b [3];
  logic signed [24:0] s1_cross_low [3];
  logic signed [22:0] s1_cross_high [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_kind <= '0;
      s1_buf <= 1'b0;
      for (int k = 0; k < 3; k++) begin
        s1_a[k] <= '0;
        s1_b[k] <= '0;
        s1_cross_low[k] <= '0;
        s1_cross_high[k] <= '0;
      end
    end else if (advance) begin
      s1_valid <= item_valid;
      s1_kind <= item_kind;
      s1_buf <= item_buf;
      for (int k = 0; k < 3; k++) begin
        s1_a[k] <= 17'(vy[k]) - 17'(vy[(k+1)%3]);
        s1_b[k] <= 17'(vx[(k+1)%3]) - 17'(vx[k]);
        s1_cross_low[k] <= cross_low[k];
        s1_cross_high[k] <= cross_high[k][22:0];
      end
    end
  end

  // Stage 1: pixel range of the box
  // Each vertex gets its own pixel indices while the comparators pick the
  // extreme vertices. Note that ceil((v - 8) / 16) is floor((v + 7) / 16).
  logic signed [12:0] vertex_col_lo [3];
  logic signed [12:0] vertex_col_hi [3];
  logic signed [12:0] vertex_row_lo [3];
  logic signed [12:0] vertex_row_hi [3];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      vertex_col_lo[k] = 13'((17'(vx[k]) + 17'sd7) >>> 4) - 13'(signed'({1'b0, tile_part, 6'd0}));
      vertex_col_hi[k] = 13'((17'(vx[k]) - 17'sd8) >>> 4) - 13'(signed'({1'b0, tile_part, 6'd0}));
      vertex_row_lo[k] = 13'((17'(vy[k]) + 17'sd7) >>> 4);
      vertex_row_hi[k] = 13'((17'(vy[k]) - 17'sd8) >>> 4);
    end
  end

  logic [1:0]         x_min_index, x_max_index, y_min_index, y_max_index;
  logic signed [12:0] pixel_col_lo, pixel_col_hi, pixel_row_lo, pixel_row_hi;

  always_comb begin
    x_min_index = vx[1] < vx[0] ? 2'd1 : 2'd0;
    if (vx[2] < vx[x_min_index]) x_min_index = 2'd2;
    x_max_index = vx[1] > vx[0] ? 2'd1 : 2'd0;
    if (vx[2] > vx[x_max_index]) x_max_index = 2'd2;
    y_min_index = vy[1] < vy[0] ? 2'd1 : 2'd0;
    if (vy[2] < vy[y_min_index]) y_min_index = 2'd2;
    y_max_index = vy[1] > vy[0] ? 2'd1 : 2'd0;
    if (vy[2] > vy[y_max_index]) y_max_index = 2'd2;

    pixel_col_lo = vertex_col_lo[x_min_index];
    pixel_col_hi = vertex_col_hi[x_max_index];
    pixel_row_lo = vertex_row_lo[y_min_index];
    pixel_row_hi = vertex_row_hi[y_max_index];
  end

  // Clip to the tile
  // A range that ends before pixel 0 or starts after pixel 63 is marked
  // outside here, and a range with lo > hi is found in stage 2.
  logic       s1_outside;
  logic [5:0] s1_pixel_col_lo, s1_pixel_col_hi, s1_pixel_row_lo, s1_pixel_row_hi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_outside <= 1'b0;
      s1_pixel_col_lo <= '0;
      s1_pixel_col_hi <= '0;
      s1_pixel_row_lo <= '0;
      s1_pixel_row_hi <= '0;
    end else if (advance) begin
      s1_outside <= pixel_col_lo > 13'sd63 || pixel_col_hi < 13'sd0
                 || pixel_row_lo > 13'sd63 || pixel_row_hi < 13'sd0;
      s1_pixel_col_lo <= pixel_col_lo < 13'sd0 ? 6'd0 : pixel_col_lo[5:0];
      s1_pixel_col_hi <= pixel_col_hi > 13'sd63 ? 6'd63 : pixel_col_hi[5:0];
      s1_pixel_row_lo <= pixel_row_lo < 13'sd0 ? 6'd0 : pixel_row_lo[5:0];
      s1_pixel_row_hi <= pixel_row_hi > 13'sd63 ? 6'd63 : pixel_row_hi[5:0];
    end
  end

  // Stage 2: doubled area and sample terms
  // The first block's sample lies at 8 + 16 * BLOCK_COLS * col_lo across and
  // 8 + 128 * row_lo down in the tile. Adding the tile offset of
  // 1024 * part_id turns the column term into 16 * BLOCK_COLS * {part_id, col_lo}.
  // The whole term is a multiple of 8 and is kept in eighths.
  logic [COL_BITS-1:0] col_lo;
  logic [2:0]          row_lo;
  logic signed [24:0]  a_term [3];
  logic signed [20:0]  b_term [3];
  logic signed [30:0]  cross_sum [3];
  logic signed [27:0]  sample_eighths [3];
  logic signed [30:0]  area2;

  always_comb begin
    col_lo = s1_pixel_col_lo[5 -: COL_BITS];
    row_lo = s1_pixel_row_lo[5:3];
    area2 = '0;
    for (int k = 0; k < 3; k++) begin
      cross_sum[k] = 31'(s1_cross_low[k]) + (31'(s1_cross_high[k]) <<< 8);
      a_term[k] = s1_a[k] * $signed({1'b0, tile_part, col_lo});
      b_term[k] = s1_b[k] * $signed({1'b0, row_lo});
      sample_eighths[k] = (28'(a_term[k]) <<< (1 + COL_SHIFT)) + (28'(b_term[k]) <<< 4)
                        + 28'(s1_a[k]) + 28'(s1_b[k]);
      area2 = area2 + cross_sum[k];
    end
  end

  logic               s2_valid;
  logic [1:0]         s2_kind;
  logic               s2_buf;
  logic               s2_empty;
  logic               s2_negative;
  logic signed [16:0] s2_a [3];
  logic signed [16:0] s2_b [3];
  logic signed [30:0] s2_cross [3];
  logic signed [27:0] s2_sample_eighths [3];
  logic [2:0]         s2_top_left_pos;
  logic [2:0]         s2_top_left_neg;
  logic [COL_BITS-1:0] s2_col_lo, s2_col_hi;
  logic [2:0]         s2_row_lo, s2_row_hi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_kind <= '0;
      s2_buf <= 1'b0;
      s2_empty <= 1'b0;
      s2_negative <= 1'b0;
      s2_top_left_pos <= '0;
      s2_top_left_neg <= '0;
      s2_col_lo <= '0;
      s2_col_hi <= '0;
      s2_row_lo <= '0;
      s2_row_hi <= '0;
      for (int k = 0; k < 3; k++) begin
        s2_a[k] <= '0;
        s2_b[k] <= '0;
        s2_cross[k] <= '0;
        s2_sample_eighths[k] <= '0;
      end
    end else if (advance) begin
      s2_valid <= s1_valid;
      s2_kind <= s1_kind;
      s2_buf <= s1_buf;
      s2_empty <= s1_outside || s1_pixel_col_lo > s1_pixel_col_hi
               || s1_pixel_row_lo > s1_pixel_row_hi || area2 == '0;
      s2_negative <= area2 < 0;
      s2_col_lo <= col_lo;
      s2_col_hi <= s1_pixel_col_hi[5 -: COL_BITS];
      s2_row_lo <= row_lo;
      s2_row_hi <= s1_pixel_row_hi[5:3];
      for (int k = 0; k < 3; k++) begin
        s2_a[k] <= s1_a[k];
        s2_b[k] <= s1_b[k];
        s2_cross[k] <= cross_sum[k];
        s2_sample_eighths[k] <= sample_eighths[k];
        s2_top_left_pos[k] <= s1_a[k] > 0 || (s1_a[k] == 0 && s1_b[k] > 0);
        s2_top_left_neg[k] <= s1_a[k] < 0 || (s1_a[k] == 0 && s1_b[k] < 0);
      end
    end
  end

  // Stage 3: orientation and top-left bias
  // A clockwise triangle is walked as its reverse, which negates A, B and E.
  // A non-top-left edge takes E - 1, so every pixel test becomes E >= 0. With
  // E = C + S the four cases are C + S, C + S - 1, ~C + ~S + 2 and ~C + ~S + 1.
  logic [2:0]         top_left;
  logic signed [30:0] bias [3];
  logic signed [30:0] edge_final [3];
  logic signed [16:0] a_final [3];
  logic signed [16:0] b_final [3];

  always_comb begin
    top_left = s2_negative ? s2_top_left_neg : s2_top_left_pos;
    for (int k = 0; k < 3; k++) begin
      bias[k] = s2_negative ? 31'({top_left[k], !top_left[k]}) : {31{!top_left[k]}};
      edge_final[k] = (s2_cross[k] ^ {31{s2_negative}})
                    + ({s2_sample_eighths[k], 3'b000} ^ {31{s2_negative}}) + bias[k];
      a_final[k] = (s2_a[k] ^ {17{s2_negative}}) + 17'(s2_negative);
      b_final[k] = (s2_b[k] ^ {17{s2_negative}}) + 17'(s2_negative);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
      setup_kind <= '0;
      setup_buf <= 1'b0;
      setup_empty <= 1'b0;
      setup_col_lo <= '0;
      setup_col_hi <= '0;
      setup_row_lo <= '0;
      setup_row_hi <= '0;
      setup_a <= '0;
      setup_b <= '0;
      setup_e <= '0;
    end else if (advance) begin
      setup_valid <= s2_valid;
      setup_kind <= s2_kind;
      setup_buf <= s2_buf;
      setup_empty <= s2_empty;
      setup_col_lo <= s2_col_lo;
      setup_col_hi <= s2_col_hi;
      setup_row_lo <= s2_row_lo;
      setup_row_hi <= s2_row_hi;
      for (int k = 0; k < 3; k++) begin
        setup_a[k] <= a_final[k];
        setup_b[k] <= b_final[k];
        setup_e[k] <= edge_final[k];
      end
    end
  end

  assign setup_active = (s1_valid && s1_kind == KIND_TRIANGLE)
                     || (s2_valid && s2_kind == KIND_TRIANGLE)
                     || (setup_valid && setup_kind == KIND_TRIANGLE);

endmodule
