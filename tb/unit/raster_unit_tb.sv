// Unit testbench for tri_setup, walker and tester against the rasterization rule

// The golden model mixes 32- and 64-bit integers on purpose, and the reset
// sequence drives rst_n with nonblocking assignments from the initial block.
// verilator lint_off WIDTHEXPAND
// verilator lint_off WIDTHTRUNC
// verilator lint_off INITIALDLY
module raster_unit_tb;

  parameter int BLOCK_COLS = 8;
  localparam int COL_BITS = $clog2(64 / BLOCK_COLS);
  localparam int PIPE_LATENCY = 7;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #1 clk = !clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Design under test
  logic [2:0]  part_id;
  logic        item_valid;
  logic        item_ready;
  logic [1:0]  item_kind;
  logic        item_buf;
  logic [95:0] item_tri;

  logic                setup_valid, setup_ready, setup_buf, setup_empty, setup_active;
  logic [1:0]          setup_kind;
  logic [COL_BITS-1:0] setup_col_lo, setup_col_hi;
  logic [2:0]          setup_row_lo, setup_row_hi;
  logic [2:0][16:0]    setup_a, setup_b;
  logic [2:0][30:0]    setup_e;

  logic [1:0]          buf_busy;
  logic [1:0]          claim;

  logic                blk_valid, blk_buf, blk_tok_valid;
  logic [COL_BITS-1:0] blk_col;
  logic [2:0]          blk_row;
  logic [2:0][19:0]    blk_value;
  logic [2:0][16:0]    blk_a, blk_b;
  logic [1:0]          blk_tok_kind;
  logic                blk_pulse, dp_active;

  logic        wr_en, wr_buf, tok_valid, tok_buf;
  logic [5:0]  wr_addr;
  logic [63:0] wr_mask;
  logic [1:0]  tok_kind;

  tri_setup #(.BLOCK_COLS(BLOCK_COLS)) u_setup (.*);
  walker #(.BLOCK_COLS(BLOCK_COLS)) u_walker (.*);
  tester #(.BLOCK_COLS(BLOCK_COLS)) u_tester (.*);

  // Random numbers
  // A generator of our own keeps a run repeatable from its seed.
  longint unsigned rng_state;

  function automatic longint unsigned rnd64();
    rng_state ^= rng_state >> 12;
    rng_state ^= rng_state << 25;
    rng_state ^= rng_state >> 27;
    return rng_state * 64'h2545_F491_4F6C_DD1D;
  endfunction

  function automatic longint urange(longint lo, longint hi);
    return lo + longint'(rnd64() % 64'(hi - lo + 1));
  endfunction

  // Scoreboard
  typedef struct packed {
    logic [1:0]  kind;
    logic        buffer;
    logic [95:0] coords;
    logic [31:0] number;
  } item_t;

  typedef struct packed {
    logic        token;
    logic [1:0]  kind;
    logic        buffer;
    logic [5:0]  addr;
    logic [63:0] mask;
    logic        first;
    logic [31:0] number;
    logic [15:0] group;
  } expect_t;

  item_t   items[$];
  expect_t expected[$];
  longint  accept_cycle[int];

  int item_count = 0;
  int tile_count = 0;
  int group_count = 0;
  int blocks_pulsed = 0;

  int mask_pass = 0, mask_fail = 0;
  int token_pass = 0, token_fail = 0;
  int check_pass = 0, check_fail = 0;
  int messages = 0;

  int class_count[string];

  task automatic fail_check(input string text);
    check_fail++;
    if (messages < 40) $display("[%0d] FAIL %s", cycle, text);
    messages++;
  endtask

  task automatic pass_check(input string text);
    check_pass++;
    $display("[%0d] ok   %s", cycle, text);
  endtask

  // Golden model
  function automatic longint floor_div16(input longint n);
    return n >= 0 ? n / 16 : -((-n + 15) / 16);
  endfunction

  function automatic longint ceil_div16(input longint n);
    return -floor_div16(-n);
  endfunction

  function automatic longint field(input logic [95:0] coords, input int index);
    return longint'($signed(coords[16*index +: 16]));
  endfunction

  // Pushes the expected writes of one triangle, block by block in walk order
  int golden_blocks;

  task automatic golden_triangle(input logic [95:0] coords, input logic buffer,
                                 input int number, input int group, input int part,
                                 input bit count_only = 1'b0);
    longint x[3], y[3], a[3], b[3], area2, swap, e_value;
    bit     top_left[3], first, covered;
    longint xmin, xmax, ymin, ymax, i_lo, i_hi, j_lo, j_hi;
    expect_t entry;

    for (int k = 0; k < 3; k++) begin
      x[k] = field(coords, 2 * k) - 1024 * part;
      y[k] = field(coords, 2 * k + 1);
    end

    golden_blocks = 0;
    area2 = (x[1] - x[0]) * (y[2] - y[0]) - (y[1] - y[0]) * (x[2] - x[0]);
    if (area2 == 0) return;
    if (area2 < 0) begin
      swap = x[1]; x[1] = x[2]; x[2] = swap;
      swap = y[1]; y[1] = y[2]; y[2] = swap;
    end

    for (int k = 0; k < 3; k++) begin
      a[k] = y[k] - y[(k + 1) % 3];
      b[k] = x[(k + 1) % 3] - x[k];
      top_left[k] = a[k] > 0 || (a[k] == 0 && b[k] > 0);
    end

    xmin = x[0]; xmax = x[0]; ymin = y[0]; ymax = y[0];
    for (int k = 1; k < 3; k++) begin
      if (x[k] < xmin) xmin = x[k];
      if (x[k] > xmax) xmax = x[k];
      if (y[k] < ymin) ymin = y[k];
      if (y[k] > ymax) ymax = y[k];
    end
    // The range is intersected with the tile, so a range that lies wholly
    // outside pixels 0..63 walks nothing.
    i_lo = ceil_div16(xmin - 8);
    i_hi = floor_div16(xmax - 8);
    j_lo = ceil_div16(ymin - 8);
    j_hi = floor_div16(ymax - 8);
    if (i_lo < 0) i_lo = 0;
    if (i_hi > 63) i_hi = 63;
    if (j_lo < 0) j_lo = 0;
    if (j_hi > 63) j_hi = 63;
    if (i_lo > i_hi || j_lo > j_hi) return;
    golden_blocks = int'((j_hi / 8 - j_lo / 8 + 1) * (i_hi / BLOCK_COLS - i_lo / BLOCK_COLS + 1));
    if (count_only) return;

    first = 1'b1;
    for (longint by = j_lo / 8; by <= j_hi / 8; by++) begin
      for (longint bx = i_lo / BLOCK_COLS; bx <= i_hi / BLOCK_COLS; bx++) begin
        entry = '0;
        entry.buffer = buffer;
        entry.first = first;
        entry.number = number;
        entry.group = 16'(group);
        if (BLOCK_COLS == 8) entry.addr = 6'(by * 8 + bx);
        else entry.addr = 6'(by * 8 + bx / 2);
        for (int r = 0; r < 8; r++) begin
          for (int c = 0; c < BLOCK_COLS; c++) begin
            covered = 1'b1;
            for (int k = 0; k < 3; k++) begin
              e_value = a[k] * (16 * (bx * BLOCK_COLS + c) + 8 - x[k])
                      + b[k] * (16 * (by * 8 + r) + 8 - y[k]);
              if (!(e_value > 0 || (e_value == 0 && top_left[k]))) covered = 1'b0;
            end
            if (BLOCK_COLS == 8) entry.mask[8 * r + c] = covered;
            else entry.mask[8 * r + 4 * (bx % 2) + c] = covered;
          end
        end
        expected.push_back(entry);
        first = 1'b0;
      end
    end
  endtask

  // Stimulus
  int part = 5;
  int tile_buffer = 0;

  function automatic logic [95:0] pack_tri(input longint x0, y0, x1, y1, x2, y2);
    return {16'(y2), 16'(x2), 16'(y1), 16'(x1), 16'(y0), 16'(x0)};
  endfunction

  // Binner rules 2 and 3 for this partition, and the 16-bit range
  function automatic bit legal(input longint x0, y0, x1, y1, x2, y2);
    longint xmin, xmax, ymin, ymax;
    xmin = x0 < x1 ? (x0 < x2 ? x0 : x2) : (x1 < x2 ? x1 : x2);
    xmax = x0 > x1 ? (x0 > x2 ? x0 : x2) : (x1 > x2 ? x1 : x2);
    ymin = y0 < y1 ? (y0 < y2 ? y0 : y2) : (y1 < y2 ? y1 : y2);
    ymax = y0 > y1 ? (y0 > y2 ? y0 : y2) : (y1 > y2 ? y1 : y2);
    if (xmin < -32768 || xmax > 32767 || ymin < -32768 || ymax > 32767) return 1'b0;
    if (xmax - xmin > 16384 || ymax - ymin > 16384) return 1'b0;
    return xmax >= 1024 * part && xmin <= 1024 * part + 1023 && ymax >= 0 && ymin <= 1023;
  endfunction

  task automatic push_triangle(input longint x0, y0, x1, y1, x2, y2,
                               input string name, input int group = 0);
    item_t item;
    item.kind = 2'd0;
    item.buffer = 1'(tile_buffer);
    item.coords = pack_tri(x0, y0, x1, y1, x2, y2);
    item.number = item_count;
    items.push_back(item);
    golden_triangle(item.coords, item.buffer, item_count, group, part);
    item_count++;
    if (class_count.exists(name)) class_count[name]++;
    else class_count[name] = 1;
  endtask

  task automatic push_token(input int kind);
    item_t item;
    expect_t entry;
    item = '0;
    item.kind = 2'(kind);
    item.buffer = 1'(tile_buffer);
    item.number = item_count;
    items.push_back(item);
    entry = '0;
    entry.token = 1'b1;
    entry.kind = 2'(kind);
    entry.buffer = 1'(tile_buffer);
    entry.number = item_count;
    expected.push_back(entry);
    item_count++;
  endtask

  task automatic end_tile();
    push_token(1);
    tile_buffer = 1 - tile_buffer;
    tile_count++;
  endtask

  // Random triangle of a given size near the tile
  task automatic random_triangle(input longint size, input string name, input bit need_blocks = 1'b0);
    longint ax, ay, x0, y0, x1, y1, x2, y2;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      ax = 1024 * part + urange(-size / 2, 1023 + size / 2);
      ay = urange(-size / 2, 1023 + size / 2);
      x0 = ax + urange(-size / 2, size / 2);
      y0 = ay + urange(-size / 2, size / 2);
      x1 = ax + urange(-size / 2, size / 2);
      y1 = ay + urange(-size / 2, size / 2);
      x2 = ax + urange(-size / 2, size / 2);
      y2 = ay + urange(-size / 2, size / 2);
      if (legal(x0, y0, x1, y1, x2, y2)) begin
        if (need_blocks) golden_triangle(pack_tri(x0, y0, x1, y1, x2, y2), 1'b0, 0, 0, part, 1'b1);
        if (!need_blocks || golden_blocks > 0) begin
          push_triangle(x0, y0, x1, y1, x2, y2, name);
          return;
        end
      end
    end
    fail_check($sformatf("no legal %s triangle found", name));
  endtask

  // Exactly 1,024 pixels wide or tall, vertex order random
  task automatic wide_triangle();
    longint xl, yl, xs[3], ys[3];
    longint order;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      xl = 1024 * part + urange(-16384, 1023);
      yl = urange(-16000, 1023);
      xs[0] = xl;
      xs[1] = xl + 16384;
      xs[2] = xl + urange(0, 16384);
      ys[0] = yl + urange(0, 16384);
      ys[1] = yl + urange(0, 16384);
      ys[2] = yl + urange(0, 16384);
      if (urange(0, 1) == 1) begin
        for (int k = 0; k < 3; k++) begin
          longint t;
          t = xs[k] - 1024 * part;
          xs[k] = ys[k] + 1024 * part;
          ys[k] = t;
        end
      end
      order = urange(0, 2);
      if (legal(xs[order], ys[order], xs[(order + 1) % 3], ys[(order + 1) % 3],
                xs[(order + 2) % 3], ys[(order + 2) % 3])) begin
        if (urange(0, 1) == 1)
          push_triangle(xs[order], ys[order], xs[(order + 1) % 3], ys[(order + 1) % 3],
                        xs[(order + 2) % 3], ys[(order + 2) % 3], "wide 1024 px");
        else
          push_triangle(xs[order], ys[order], xs[(order + 2) % 3], ys[(order + 2) % 3],
                        xs[(order + 1) % 3], ys[(order + 1) % 3], "wide 1024 px");
        return;
      end
    end
    fail_check("no legal wide triangle found");
  endtask

  // Long and thin, up to 1,024 pixels long
  task automatic sliver_triangle();
    longint x0, y0, dx, dy, x2, y2;
    longint length;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      length = urange(256, 16384);
      x0 = 1024 * part + urange(-length, 1023);
      y0 = urange(-length, 1023);
      dx = urange(-length, length);
      dy = urange(-length, length);
      if (urange(0, 3) == 0) dy = urange(-16, 16);
      if (urange(0, 3) == 0) dx = urange(-16, 16);
      x2 = x0 + dx / 2 + urange(-24, 24);
      y2 = y0 + dy / 2 + urange(-24, 24);
      if (legal(x0, y0, x0 + dx, y0 + dy, x2, y2)) begin
        push_triangle(x0, y0, x0 + dx, y0 + dy, x2, y2, "sliver");
        return;
      end
    end
    fail_check("no legal sliver found");
  endtask

  // Horizontal and vertical edges through pixel centres
  task automatic axis_triangle();
    longint cx, cy, lx, ly;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      cx = 1024 * part + 16 * urange(-4, 67) + 8;
      cy = 16 * urange(-4, 67) + 8;
      lx = 16 * urange(1, 24) * (urange(0, 1) == 1 ? 1 : -1);
      ly = urange(0, 2) == 0 ? lx : 16 * urange(1, 24) * (urange(0, 1) == 1 ? 1 : -1);
      if (legal(cx, cy, cx + lx, cy, cx, cy + ly)) begin
        case (urange(0, 2))
          0: push_triangle(cx, cy, cx + lx, cy, cx, cy + ly, "axis edges on centres");
          1: push_triangle(cx + lx, cy, cx, cy + ly, cx, cy, "axis edges on centres");
          default: push_triangle(cx, cy + ly, cx + lx, cy, cx, cy, "axis edges on centres");
        endcase
        return;
      end
    end
    fail_check("no legal axis triangle found");
  endtask

  // Full-extent right triangles whose diagonal crosses the tile. Their block
  // values and offsets come closest to the 2^22 saturation bound.
  task automatic diagonal_triangle();
    longint x0, y0, span_x, span_y;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      span_x = urange(0, 1) == 1 ? 16384 : -16384;
      span_y = urange(0, 1) == 1 ? 16384 : -16384;
      x0 = 1024 * part + 512 - span_x / 2 + urange(-600, 600);
      y0 = 512 - span_y / 2 + urange(-600, 600);
      if (legal(x0, y0, x0 + span_x, y0, x0, y0 + span_y)) begin
        if (urange(0, 1) == 1)
          push_triangle(x0, y0, x0 + span_x, y0, x0, y0 + span_y, "full-extent diagonal");
        else
          push_triangle(x0 + span_x, y0, x0, y0 + span_y, x0 + span_x, y0 + span_y,
                        "full-extent diagonal");
        return;
      end
    end
    fail_check("no legal diagonal triangle found");
  endtask

  // Area 0: collinear or repeated vertices
  task automatic degenerate_triangle();
    longint x0, y0, dx, dy;
    longint m;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      x0 = 1024 * part + urange(0, 1023);
      y0 = urange(0, 1023);
      dx = urange(-2000, 2000);
      dy = urange(-2000, 2000);
      m = urange(-2, 3);
      if (urange(0, 4) == 0) begin
        dx = 0;
        dy = 0;
      end
      if (legal(x0, y0, x0 + dx, y0 + dy, x0 + m * dx, y0 + m * dy)) begin
        push_triangle(x0, y0, x0 + dx, y0 + dy, x0 + m * dx, y0 + m * dy, "degenerate");
        return;
      end
    end
    fail_check("no legal degenerate triangle found");
  endtask

  // The clipped box holds no pixel sample
  task automatic no_sample_triangle();
    longint x0, y0, x1, y1, x2, y2, base_x;
    longint pixel;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      base_x = 1024 * part;
      case (urange(0, 4))
        0: begin
          x0 = base_x + urange(1017, 1023); x1 = base_x + urange(1017, 1400);
          x2 = base_x + urange(1017, 1400);
          y0 = urange(-200, 1200); y1 = urange(-200, 1200); y2 = urange(-200, 1200);
        end
        1: begin
          x0 = base_x + urange(0, 7); x1 = base_x + urange(-400, 7); x2 = base_x + urange(-400, 7);
          y0 = urange(-200, 1200); y1 = urange(-200, 1200); y2 = urange(-200, 1200);
        end
        2: begin
          y0 = urange(1017, 1023); y1 = urange(1017, 1400); y2 = urange(1017, 1400);
          x0 = base_x + urange(-200, 1200); x1 = base_x + urange(-200, 1200);
          x2 = base_x + urange(-200, 1200);
        end
        3: begin
          y0 = urange(0, 7); y1 = urange(-400, 7); y2 = urange(-400, 7);
          x0 = base_x + urange(-200, 1200); x1 = base_x + urange(-200, 1200);
          x2 = base_x + urange(-200, 1200);
        end
        default: begin
          pixel = urange(0, 62);
          x0 = base_x + 16 * pixel + urange(9, 23); x1 = base_x + 16 * pixel + urange(9, 23);
          x2 = base_x + 16 * pixel + urange(9, 23);
          y0 = urange(0, 1100); y1 = urange(0, 1100); y2 = urange(0, 1100);
        end
      endcase
      if (legal(x0, y0, x1, y1, x2, y2)) begin
        push_triangle(x0, y0, x1, y1, x2, y2, "no pixel sample");
        return;
      end
    end
    fail_check("no legal no-sample triangle found");
  endtask

  // One-block triangles back to back, one facing left and one facing right
  // of the same vertical edge. A tester stage that used the offsets of the
  // next triangle would cover the wrong half of the block.
  task automatic opposite_pair();
    longint ux, uy, xe, w;
    longint bx, by;
    bx = urange(0, 64 / BLOCK_COLS - 1);
    by = urange(0, 7);
    ux = 1024 * part + 16 * BLOCK_COLS * bx;
    uy = 128 * by;
    w = 8 * BLOCK_COLS;
    xe = ux + w + (urange(0, 1) == 1 ? 0 : 8);
    if (urange(0, 1) == 1) begin
      push_triangle(xe, uy, xe, uy + 127, xe - w, uy + 64, "opposite one-block pair");
      push_triangle(xe, uy + 127, xe, uy, xe + w - 8, uy + 64, "opposite one-block pair");
    end else begin
      push_triangle(xe, uy, xe + w - 8, uy + 64, xe, uy + 127, "opposite one-block pair");
      push_triangle(xe - w, uy + 64, xe, uy, xe, uy + 127, "opposite one-block pair");
    end
  endtask

  // Two triangles of a quad sharing its diagonal
  task automatic shared_quad();
    longint px[4], py[4], s1, s3;
    longint size;
    for (int attempt = 0; attempt < 1000; attempt++) begin
      size = urange(0, 1) == 1 ? 800 : 8000;
      for (int k = 0; k < 4; k++) begin
        px[k] = 1024 * part + urange(-size / 4, 1023 + size / 4);
        py[k] = urange(-size / 4, 1023 + size / 4);
        if (urange(0, 1) == 1) begin
          px[k] = 16 * (px[k] / 16) + 8;
          py[k] = 16 * (py[k] / 16) + 8;
        end
      end
      s1 = (px[2] - px[0]) * (py[1] - py[0]) - (py[2] - py[0]) * (px[1] - px[0]);
      s3 = (px[2] - px[0]) * (py[3] - py[0]) - (py[2] - py[0]) * (px[3] - px[0]);
      if ((s1 > 0 && s3 < 0) || (s1 < 0 && s3 > 0)) begin
        if (legal(px[0], py[0], px[1], py[1], px[2], py[2])
            && legal(px[0], py[0], px[2], py[2], px[3], py[3])) begin
          group_count++;
          push_triangle(px[0], py[0], px[1], py[1], px[2], py[2], "shared edge", group_count);
          push_triangle(px[2], py[2], px[0], py[0], px[3], py[3], "shared edge", group_count);
          return;
        end
      end
    end
    fail_check("no legal quad found");
  endtask

  // A fan around one centre: every pair of neighbours shares an edge
  task automatic fan(input int spokes);
    longint cx, cy, qx[16], qy[16];
    real angle, radius;
    cx = 1024 * part + 16 * urange(8, 56) + 8;
    cy = 16 * urange(8, 56) + 8;
    radius = real'(urange(40, 6000));
    for (int k = 0; k < spokes; k++) begin
      angle = 6.283185307179586 * real'(k) / real'(spokes) + 0.01 * real'(urange(0, 50));
      qx[k] = cx + longint'(radius * $cos(angle));
      qy[k] = cy + longint'(radius * $sin(angle));
      if (urange(0, 2) == 0) begin
        qx[k] = 16 * (qx[k] / 16) + 8;
        qy[k] = 16 * (qy[k] / 16) + 8;
      end
    end
    group_count++;
    for (int k = 0; k < spokes; k++) begin
      if (legal(cx, cy, qx[k], qy[k], qx[(k + 1) % spokes], qy[(k + 1) % spokes]))
        push_triangle(cx, cy, qx[k], qy[k], qx[(k + 1) % spokes], qy[(k + 1) % spokes],
                      "fan", group_count);
    end
  endtask

  task automatic any_triangle();
    case (urange(0, 12))
      0, 1: random_triangle(64, "random 4 px");
      2, 3: random_triangle(512, "random 32 px");
      4: random_triangle(4096, "random 256 px");
      5: random_triangle(16384, "random 1024 px");
      6: wide_triangle();
      7: sliver_triangle();
      8: axis_triangle();
      9: degenerate_triangle();
      10: no_sample_triangle();
      11: shared_quad();
      default: opposite_pair();
    endcase
  endtask

  // Item driver
  // Items are driven like the list's registered read output.
  int  gap_percent = 0;
  bit  driver_flush = 1'b1;

  initial begin
    item_valid = 1'b0;
    item_kind = '0;
    item_buf = 1'b0;
    item_tri = '0;
  end

  always @(posedge clk) begin
    if (driver_flush) begin
      item_valid <= 1'b0;
    end else begin
      if (item_valid && item_ready) begin
        accept_cycle[int'(items[0].number)] = cycle;
        void'(items.pop_front());
      end
      if (!item_valid || item_ready) begin
        if (items.size() > 0 && urange(0, 99) >= gap_percent) begin
          item_valid <= 1'b1;
          item_kind <= items[0].kind;
          item_buf <= items[0].buffer;
          item_tri <= items[0].coords;
        end else begin
          item_valid <= 1'b0;
        end
      end
    end
  end

  // Coverage buffer stand-in
  // A claim makes the buffer busy, and a tile-end token frees it after a
  // random delay, as if it streamed out.
  logic [1:0] streaming;
  int         release_count [2];
  int         release_min = 0, release_max = 0;
  int         claims = 0;
  int         hold_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      buf_busy <= '0;
      streaming <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (claim[b]) begin
          claims++;
          if (buf_busy[b]) fail_check($sformatf("claim of busy buffer %0d", b));
          buf_busy[b] <= 1'b1;
        end
        if (streaming[b]) begin
          if (release_count[b] == 0) begin
            buf_busy[b] <= 1'b0;
            streaming[b] <= 1'b0;
          end else begin
            release_count[b] <= release_count[b] - 1;
          end
        end
      end
      if (tok_valid && tok_kind == 2'd1) begin
        if (!buf_busy[tok_buf] || streaming[tok_buf])
          fail_check($sformatf("tile-end token for buffer %0d that is not claimed", tok_buf));
        streaming[tok_buf] <= 1'b1;
        release_count[tok_buf] <= urange(release_min, release_max);
      end
      if (wr_en && (!buf_busy[wr_buf] || streaming[wr_buf]))
        fail_check($sformatf("write to buffer %0d that is not claimed or is streaming", wr_buf));
      if (claim == 2'b11) fail_check("two claims in one cycle");
      if (setup_valid && !setup_ready && (!u_walker.walking || u_walker.last_block))
        hold_cycles++;
    end
  end

  // Output monitor
  bit     latency_exact = 1'b0;
  int     latency_checked = 0;
  int     stream_writes = 0;
  longint stream_first = -1, stream_last = -1;
  bit     stream_measure = 1'b0;
  int     overlap_pixels = 0;
  int     current_group = 0;
  logic [63:0] group_image [64];
  expect_t entry;

  always @(posedge clk) begin
    if (rst_n) begin
      if (blk_pulse) begin
        blocks_pulsed++;
        if (!dp_active) fail_check("blk_pulse without dp_active");
      end
      if (wr_en && tok_valid) fail_check("write and token in one cycle");

      if (wr_en) begin
        if (stream_measure) begin
          if (stream_first < 0) stream_first = cycle;
          stream_last = cycle;
          stream_writes++;
        end
        if (expected.size() == 0 || expected[0].token) begin
          mask_fail++;
          if (messages < 40) $display("[%0d] FAIL unexpected write buf %0d addr %0d mask %h",
                                      cycle, wr_buf, wr_addr, wr_mask);
          messages++;
        end else begin
          entry = expected.pop_front();
          if (wr_buf === entry.buffer && wr_addr === entry.addr && wr_mask === entry.mask) begin
            mask_pass++;
          end else begin
            mask_fail++;
            if (messages < 40)
              $display("[%0d] FAIL item %0d: buf %0d addr %0d mask %h, expected buf %0d addr %0d mask %h",
                       cycle, entry.number, wr_buf, wr_addr, wr_mask,
                       entry.buffer, entry.addr, entry.mask);
            messages++;
          end
          if (entry.first) begin
            if (cycle - accept_cycle[int'(entry.number)] < PIPE_LATENCY
                || (latency_exact && cycle - accept_cycle[int'(entry.number)] != PIPE_LATENCY))
              fail_check($sformatf("item %0d first write %0d cycles after its handshake",
                                   entry.number, cycle - accept_cycle[int'(entry.number)]));
            else if (latency_exact)
              latency_checked++;
          end
          if (entry.group != 0) begin
            if (int'(entry.group) != current_group) begin
              current_group = int'(entry.group);
              for (int w = 0; w < 64; w++) group_image[w] = '0;
            end
            if ((group_image[entry.addr] & wr_mask) != 0) begin
              overlap_pixels += $countones(group_image[entry.addr] & wr_mask);
              fail_check($sformatf("item %0d covers a pixel of its neighbour again", entry.number));
            end
            group_image[entry.addr] = group_image[entry.addr] | wr_mask;
          end
        end
      end

      if (tok_valid) begin
        if (expected.size() == 0 || !expected[0].token) begin
          token_fail++;
          if (messages < 40) $display("[%0d] FAIL unexpected token kind %0d buf %0d",
                                      cycle, tok_kind, tok_buf);
          messages++;
        end else begin
          entry = expected.pop_front();
          if (tok_kind === entry.kind && tok_buf === entry.buffer) begin
            token_pass++;
          end else begin
            token_fail++;
            if (messages < 40) $display("[%0d] FAIL token kind %0d buf %0d, expected kind %0d buf %0d",
                                        cycle, tok_kind, tok_buf, entry.kind, entry.buffer);
            messages++;
          end
        end
      end
    end
  end

  // Phase control
  task automatic drain(input string name, input int limit = 400000);
    longint start;
    start = cycle;
    while ((items.size() > 0 || expected.size() > 0 || dp_active) && cycle - start < limit)
      @(posedge clk);
    repeat (12) @(posedge clk);
    if (items.size() > 0 || expected.size() > 0)
      fail_check($sformatf("%s: %0d items and %0d results still pending after %0d cycles",
                           name, items.size(), expected.size(), limit));
    else if (dp_active || wr_en || tok_valid || blk_pulse)
      fail_check($sformatf("%s: datapath not idle after draining", name));
    else
      pass_check($sformatf("%s drained", name));
  endtask

  string name;
  int    seed;
  int    triangles;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("triangles=%d", triangles)) triangles = 2500;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed);
    part_id = 3'(part);
    $display("raster_unit_tb: BLOCK_COLS %0d, seed %0d, %0d random triangles",
             BLOCK_COLS, seed, triangles);

    // Reset and outputs during reset
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    if (wr_en !== 1'b0 || tok_valid !== 1'b0 || claim !== 2'b00 || blk_pulse !== 1'b0
        || dp_active !== 1'b0 || item_ready !== 1'b1)
      fail_check("outputs unknown or active during reset");
    else
      pass_check("outputs low during reset");
    @(negedge clk);
    driver_flush = 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;

    // Latency into an idle pipeline
    latency_exact = 1'b1;
    for (int n = 0; n < 6; n++) begin
      random_triangle(512, "latency", 1'b1);
      end_tile();
      drain("latency");
    end
    latency_exact = 1'b0;
    if (latency_checked == 6) pass_check($sformatf("first write %0d cycles after the handshake", PIPE_LATENCY));
    else fail_check($sformatf("latency measured on %0d of 6 triangles", latency_checked));

    // Back-to-back triangles without a bubble
    stream_measure = 1'b1;
    // Every triangle here walks at least one block, so the writes must be
    // continuous. A triangle that walks no block costs one cycle by design.
    for (int n = 0; n < 400; n++) begin
      case (urange(0, 3))
        0: random_triangle(64, "stream", 1'b1);
        1: opposite_pair();
        default: random_triangle(1500, "stream", 1'b1);
      endcase
    end
    end_tile();
    drain("stream");
    stream_measure = 1'b0;
    if (stream_writes > 0 && stream_last - stream_first + 1 == longint'(stream_writes))
      pass_check($sformatf("%0d blocks in %0d cycles, no bubble", stream_writes,
                           stream_last - stream_first + 1));
    else
      fail_check($sformatf("%0d blocks took %0d cycles", stream_writes, stream_last - stream_first + 1));

    // Edge cases back to back
    for (int n = 0; n < 100; n++) wide_triangle();
    end_tile();
    for (int n = 0; n < 300; n++) diagonal_triangle();
    end_tile();
    for (int n = 0; n < 200; n++) sliver_triangle();
    end_tile();
    for (int n = 0; n < 300; n++) axis_triangle();
    end_tile();
    for (int n = 0; n < 100; n++) degenerate_triangle();
    end_tile();
    for (int n = 0; n < 100; n++) no_sample_triangle();
    end_tile();
    for (int n = 0; n < 150; n++) shared_quad();
    end_tile();
    for (int n = 0; n < 30; n++) fan(urange(3, 12));
    end_tile();
    for (int n = 0; n < 200; n++) opposite_pair();
    end_tile();
    drain("edge cases");

    // Random tiles with item gaps, passes and empty tiles
    gap_percent = 20;
    release_min = 0;
    release_max = 40;
    for (int n = 0; n < triangles; ) begin
      int count;
      count = urange(0, 3) == 0 ? 0 : urange(1, 60);
      for (int k = 0; k < count; k++) begin
        any_triangle();
        if (urange(0, 40) == 0) push_token(2);
      end
      end_tile();
      n += count == 0 ? 1 : count;
    end
    drain("random tiles");

    // Buffer holds: short tiles behind slow streaming
    gap_percent = 0;
    release_min = 30;
    release_max = 200;
    hold_cycles = 0;
    for (int n = 0; n < 60; n++) begin
      int count;
      count = urange(0, 3);
      for (int k = 0; k < count; k++) random_triangle(512, "hold");
      if (urange(0, 5) == 0) push_token(2);
      end_tile();
    end
    drain("buffer holds");
    if (hold_cycles > 1000) pass_check($sformatf("walker held items for %0d cycles", hold_cycles));
    else fail_check($sformatf("walker held items for only %0d cycles", hold_cycles));

    // Other partitions
    release_min = 0;
    release_max = 10;
    gap_percent = 10;
    for (int index = 0; index < 2; index++) begin
      part = index == 0 ? 0 : 7;
      part_id = 3'(part);
      for (int n = 0; n < 300; n++) any_triangle();
      end_tile();
      drain($sformatf("partition %0d", part));
    end
    part = 5;
    part_id = 3'(part);

    if (blocks_pulsed == mask_pass + mask_fail)
      pass_check($sformatf("blk_pulse counted %0d blocks, as written", blocks_pulsed));
    else
      fail_check($sformatf("blk_pulse counted %0d blocks, %0d written", blocks_pulsed, mask_pass + mask_fail));

    // Reset in mid-traffic, then an item in the first cycle after it
    gap_percent = 0;
    for (int n = 0; n < 200; n++) random_triangle(4096, "before reset");
    end_tile();
    repeat (150) @(posedge clk);
    driver_flush = 1'b1;
    rst_n <= 1'b0;
    @(posedge clk);
    items.delete();
    expected.delete();
    repeat (3) @(posedge clk);
    if (wr_en !== 1'b0 || tok_valid !== 1'b0 || claim !== 2'b00 || blk_pulse !== 1'b0
        || dp_active !== 1'b0)
      fail_check("outputs active during a reset in mid-traffic");
    else
      pass_check("outputs low during a reset in mid-traffic");
    tile_buffer = 0;
    random_triangle(512, "first after reset", 1'b1);
    end_tile();
    @(negedge clk);
    driver_flush = 1'b0;
    @(posedge clk);
    rst_n <= 1'b1;
    latency_exact = 1'b1;
    latency_checked = 0;
    drain("after reset");
    latency_exact = 1'b0;
    if (latency_checked == 1) pass_check("item in the first cycle after reset written on time");
    else fail_check("item in the first cycle after reset not written on time");

    foreach (class_count[key]) $display("  %-26s %0d", key, class_count[key]);
    $display("items %0d, tiles %0d, claims %0d, shared-edge groups %0d",
             item_count, tile_count, claims, group_count);
    $display("masks: %0d passed, %0d failed", mask_pass, mask_fail);
    $display("tokens: %0d passed, %0d failed", token_pass, token_fail);
    $display("checks: %0d passed, %0d failed", check_pass, check_fail);
    $display("total: %0d passed, %0d failed", mask_pass + token_pass + check_pass,
             mask_fail + token_fail + check_fail);
    if (mask_fail + token_fail + check_fail != 0 || mask_pass == 0) begin
      $display("FAIL");
      $fatal(1, "raster_unit_tb failed");
    end
    $display("PASS");
    $finish;
  end

endmodule
