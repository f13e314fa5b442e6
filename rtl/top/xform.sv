// Vertex transform: x' = ((c x - s y + 2^15) >>> 16) + ox, y' likewise.
// The input stage takes beats from the skid buffer, looks up the die's
// active table entry and reserves a slot in the binner queue for every beat
// that will come out as a triangle or close, so the pipeline never stalls.
// The products, the offset and the rounding are summed in one carry-save tree
// that spans stages 1 and 2, and stage 3 does the only long add. Command
// beats ride through with the identity entry, which returns their group
// fields unchanged.

module xform #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         head_valid,
    input  logic [63:0]  head_data,
    output logic         head_pop,

    input  logic [735:0] active_table,
    input  logic         swap_pending,
    output logic         boundary,
    input  logic [1:0]   credit_release,

    output logic         bad_kind,
    output logic         pipeline_busy,

    output logic         out_valid,
    output logic [1:0]   out_kind,
    output logic [2:0]   out_die,
    output logic [28:0]  out_x,
    output logic [28:0]  out_y
);

    localparam logic [1:0] KIND_VERTEX = 2'd0;
    localparam logic [1:0] KIND_CLOSE = 2'd2;
    localparam logic [1:0] KIND_RESERVED = 2'd3;
    localparam logic [91:0] IDENTITY_ENTRY = {28'd0, 28'd0, 18'd0, 18'h10000};

    // admission
    logic [1:0]  head_kind;
    logic [2:0]  head_die;
    logic [1:0]  phase;
    logic [3:0]  credit_used;
    logic        produces_output;
    logic        credit_ok;
    logic        take;
    logic        take_beat;
    logic [91:0] head_entry;

    assign head_kind = head_data[63:62];
    assign head_die = head_data[61:59];
    assign boundary = (phase == 2'd0);
    assign produces_output = (head_kind == KIND_CLOSE) || (head_kind == KIND_VERTEX && phase == 2'd2);
    assign credit_ok = !produces_output || (credit_used < 4'(QUEUE_DEPTH));

    // Hold the beat for one cycle while the table swaps, so that no triangle
    // mixes the old and the new table
    assign take = head_valid && !(swap_pending && boundary) && credit_ok;
    assign head_pop = take;
    assign take_beat = take && (head_kind != KIND_RESERVED);
    assign bad_kind = take && (head_kind == KIND_RESERVED);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase <= 2'd0;
            credit_used <= 4'd0;
        end else begin
            credit_used <= credit_used + {3'd0, take && produces_output} - {2'd0, credit_release};
            if (take && head_kind == KIND_VERTEX) begin
                phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
            end else if (take_beat) begin
                phase <= 2'd0;
            end
        end
    end

    assign head_entry = (head_kind == KIND_VERTEX) ? active_table[92 * head_die +: 92] : IDENTITY_ENTRY;

    // stage 0: operands
    logic               valid_0;
    logic [1:0]         kind_0;
    logic [2:0]         die_0;
    logic signed [23:0] a_0;
    logic signed [23:0] b_0;
    // The x and y products take their own copies of the operands, which
    // halves the fan-out of the operand flops on the stage 1 paths
    logic signed [23:0] a_0_copy;
    logic signed [23:0] b_0_copy;
    logic signed [17:0] cos_0;
    logic signed [17:0] sin_0;
    logic signed [17:0] cos_0_copy;
    logic signed [17:0] sin_0_copy;
    logic signed [27:0] ox_0;
    logic signed [27:0] oy_0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_0 <= 1'b0;
        end else begin
            valid_0 <= take_beat;
        end
    end

    always_ff @(posedge clk) begin
        if (take_beat) begin
            kind_0 <= head_kind;
            die_0 <= head_die;
            if (head_kind == KIND_VERTEX) begin
                a_0 <= head_data[23:0];
                b_0 <= head_data[47:24];
                a_0_copy <= head_data[23:0];
                b_0_copy <= head_data[47:24];
            end else begin
                a_0 <= {{4{head_data[19]}}, head_data[19:0]};
                b_0 <= {{4{head_data[43]}}, head_data[43:24]};
                a_0_copy <= {{4{head_data[19]}}, head_data[19:0]};
                b_0_copy <= {{4{head_data[43]}}, head_data[43:24]};
            end
            cos_0 <= head_entry[17:0];
            sin_0 <= head_entry[35:18];
            cos_0_copy <= head_entry[17:0];
            sin_0_copy <= head_entry[35:18];
            ox_0 <= head_entry[63:36];
            oy_0 <= head_entry[91:64];
        end
    end

    // Partial products
    //
    // Each product c * a is the sum of 18 rows (a AND c[j]) << j, where the
    // row of the sign bit c[17] has negative weight. A row is placed as its
    // 24 bits with the top one inverted, and a subtracted row with the others
    // inverted too. The offset joins as one more row at bit 16, since
    // ((p + 2^15) >>> 16) + o equals (p + 2^15 + o 2^16) >>> 16. What this
    // leaves out of the sign extensions and of the +1 of each negation is a
    // constant, which joins the rounding in the last row. The sums wrap at
    // 45 bits, which is harmless because the 29-bit result fits.
    localparam int WIDTH = 45;
    localparam int ROWS = 38;

    typedef logic [ROWS-1:0][WIDTH-1:0] rows_t;

    function automatic logic [WIDTH-1:0] row(input logic [23:0] coordinate, input logic select, input int shift,
                                             input logic negate);
        logic [23:0] bits;
        bits = (select ? coordinate : 24'd0) ^ {24{negate}};
        bits[23] = ~bits[23];
        return WIDTH'(bits) << shift;
    endfunction

    // Row j is subtracted when negate[j] is set
    function automatic logic [WIDTH-1:0] constant(input logic [35:0] negate);
        logic [WIDTH-1:0] sum;
        sum = WIDTH'(32768) - (WIDTH'(1) << 43);
        for (int j = 0; j < 36; j++) begin
            sum = sum - (WIDTH'(1) << (23 + j % 18)) + (negate[j] ? WIDTH'(1) << (j % 18) : '0);
        end
        return sum;
    endfunction

    // x = c a - s b subtracts rows 17 to 34, y = s a + c b rows 17 and 35
    localparam logic [35:0] X_NEGATE = 36'h7_FFFE_0000;
    localparam logic [35:0] Y_NEGATE = 36'h8_0002_0000;
    localparam logic [WIDTH-1:0] X_CONSTANT = constant(X_NEGATE);
    localparam logic [WIDTH-1:0] Y_CONSTANT = constant(Y_NEGATE);

    function automatic rows_t products(input logic [23:0] a, input logic [23:0] b, input logic [17:0] a_weight,
                                       input logic [17:0] b_weight, input logic [35:0] negate,
                                       input logic [27:0] offset, input logic [WIDTH-1:0] last);
        rows_t rows;
        for (int j = 0; j < 18; j++) begin
            rows[j] = row(a, a_weight[j], j, negate[j]);
            rows[18 + j] = row(b, b_weight[j], j, negate[18 + j]);
        end
        rows[36] = WIDTH'({~offset[27], offset[26:0]}) << 16;
        rows[37] = last;
        return rows;
    endfunction

    // Carry-save tree
    //
    // Each level turns groups of three rows into a sum row and a carry row,
    // so 38 rows take 8 levels to come down to two. Stage 1 runs the first
    // CUT levels. Stage 2 runs the rest and finds the carry out of the low 16
    // bits, and stage 3 adds the upper 29 bits.
    localparam int CUT = 4;

    function automatic int rows_at(input int level);
        int rows;
        rows = ROWS;
        for (int step = 0; step < level; step++) begin
            rows = rows / 3 * 2 + rows % 3;
        end
        return rows;
    endfunction

    function automatic int tree_depth();
        int depth;
        depth = 0;
        while (rows_at(depth) > 2) begin
            depth++;
        end
        return depth;
    endfunction

    function automatic rows_t compress(input rows_t rows, input int level);
        rows_t next;
        int    groups;
        next = '0;
        groups = rows_at(level) / 3;
        for (int group = 0; group < groups; group++) begin
            next[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
            next[2 * group + 1] = ((rows[3 * group] & rows[3 * group + 1]) | (rows[3 * group] & rows[3 * group + 2])
                                 | (rows[3 * group + 1] & rows[3 * group + 2])) << 1;
        end
        for (int index = 3 * groups; index < rows_at(level); index++) begin
            next[index - groups] = rows[index];
        end
        return next;
    endfunction

    localparam int LEVELS = tree_depth();
    localparam int HELD = rows_at(CUT);

    // stage 1: partial products and the first levels of the tree
    rows_t x_early [CUT + 1];
    rows_t y_early [CUT + 1];

    assign x_early[0] = products(a_0, b_0_copy, cos_0, sin_0, X_NEGATE, ox_0, X_CONSTANT);
    assign y_early[0] = products(a_0_copy, b_0, sin_0_copy, cos_0_copy, Y_NEGATE, oy_0, Y_CONSTANT);

    for (genvar level = 0; level < CUT; level++) begin : g_early
        assign x_early[level + 1] = compress(x_early[level], level);
        assign y_early[level + 1] = compress(y_early[level], level);
    end

    logic                       valid_1;
    logic [1:0]                 kind_1;
    logic [2:0]                 die_1;
    logic [HELD-1:0][WIDTH-1:0] x_held;
    logic [HELD-1:0][WIDTH-1:0] y_held;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_1 <= 1'b0;
        end else begin
            valid_1 <= valid_0;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_0) begin
            kind_1 <= kind_0;
            die_1 <= die_0;
            x_held <= x_early[CUT][HELD-1:0];
            y_held <= y_early[CUT][HELD-1:0];
        end
    end

    // stage 2: last levels of the tree and the carry into bit 16
    rows_t       x_late [CUT:LEVELS];
    rows_t       y_late [CUT:LEVELS];
    logic [16:0] x_low;
    logic [16:0] y_low;

    assign x_late[CUT] = rows_t'(x_held);
    assign y_late[CUT] = rows_t'(y_held);

    for (genvar level = CUT; level < LEVELS; level++) begin : g_late
        assign x_late[level + 1] = compress(x_late[level], level);
        assign y_late[level + 1] = compress(y_late[level], level);
    end

    assign x_low = {1'b0, x_late[LEVELS][0][15:0]} + {1'b0, x_late[LEVELS][1][15:0]};
    assign y_low = {1'b0, y_late[LEVELS][0][15:0]} + {1'b0, y_late[LEVELS][1][15:0]};

    logic        valid_2;
    logic [1:0]  kind_2;
    logic [2:0]  die_2;
    logic [28:0] x_sum_2;
    logic [28:0] x_carry_2;
    logic        x_round_2;
    logic [28:0] y_sum_2;
    logic [28:0] y_carry_2;
    logic        y_round_2;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_2 <= 1'b0;
        end else begin
            valid_2 <= valid_1;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_1) begin
            kind_2 <= kind_1;
            die_2 <= die_1;
            x_sum_2 <= x_late[LEVELS][0][44:16];
            x_carry_2 <= x_late[LEVELS][1][44:16];
            x_round_2 <= x_low[16];
            y_sum_2 <= y_late[LEVELS][0][44:16];
            y_carry_2 <= y_late[LEVELS][1][44:16];
            y_round_2 <= y_low[16];
        end
    end

    // stage 3: upper add
    logic valid_3;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_3 <= 1'b0;
        end else begin
            valid_3 <= valid_2;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_2) begin
            out_kind <= kind_2;
            out_die <= die_2;
            out_x <= x_sum_2 + x_carry_2 + 29'(x_round_2);
            out_y <= y_sum_2 + y_carry_2 + 29'(y_round_2);
        end
    end

    assign out_valid = valid_3;
    assign pipeline_busy = valid_0 | valid_1 | valid_2 | valid_3;

endmodule
