// Vertex transform: x' = ((c x - s y + 2^15) >>> 16) + ox, y' likewise.
// The input stage takes beats from the skid buffer, looks up the die's
// active table entry and reserves a slot in the binner queue for every beat
// that will come out as a triangle or close, so the pipeline never stalls.
// Each 24x18 product is formed from three 8-bit slices of the coordinate in
// stage 1, the slices and the rounding constant are summed in stage 2, and
// stage 3 shifts and adds the offset. Command beats ride through with the
// identity entry, which returns their group fields unchanged.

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
    // The sin products take their own copy of the coordinates, which halves
    // the fan-out of the operand flops on the stage 1 paths
    logic signed [23:0] a_0_copy;
    logic signed [23:0] b_0_copy;
    logic signed [17:0] cos_0;
    logic signed [17:0] sin_0;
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
            ox_0 <= head_entry[63:36];
            oy_0 <= head_entry[91:64];
        end
    end

    // stage 1: partial products of three 8-bit slices of each coordinate
    logic signed [2:0][8:0] a_slice;
    logic signed [2:0][8:0] b_slice;
    logic signed [2:0][8:0] a_slice_copy;
    logic signed [2:0][8:0] b_slice_copy;

    assign a_slice[0] = {1'b0, a_0[7:0]};
    assign a_slice[1] = {1'b0, a_0[15:8]};
    assign a_slice[2] = {a_0[23], a_0[23:16]};
    assign b_slice[0] = {1'b0, b_0[7:0]};
    assign b_slice[1] = {1'b0, b_0[15:8]};
    assign b_slice[2] = {b_0[23], b_0[23:16]};
    assign a_slice_copy[0] = {1'b0, a_0_copy[7:0]};
    assign a_slice_copy[1] = {1'b0, a_0_copy[15:8]};
    assign a_slice_copy[2] = {a_0_copy[23], a_0_copy[23:16]};
    assign b_slice_copy[0] = {1'b0, b_0_copy[7:0]};
    assign b_slice_copy[1] = {1'b0, b_0_copy[15:8]};
    assign b_slice_copy[2] = {b_0_copy[23], b_0_copy[23:16]};

    logic               valid_1;
    logic [1:0]         kind_1;
    logic [2:0]         die_1;
    logic signed [27:0] ox_1;
    logic signed [27:0] oy_1;
    logic signed [26:0] cos_a [3];
    logic signed [26:0] sin_b [3];
    logic signed [26:0] sin_a [3];
    logic signed [26:0] cos_b [3];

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
            ox_1 <= ox_0;
            oy_1 <= oy_0;
            for (int slice = 0; slice < 3; slice++) begin
                cos_a[slice] <= cos_0 * $signed(a_slice[slice]);
                sin_b[slice] <= sin_0 * $signed(b_slice_copy[slice]);
                sin_a[slice] <= sin_0 * $signed(a_slice_copy[slice]);
                cos_b[slice] <= cos_0 * $signed(b_slice[slice]);
            end
        end
    end

    // stage 2: rounded sums, kept from bit 16 up
    localparam logic [43:0] ROUNDING = 44'd32768;

    function automatic logic [43:0] place(input logic [26:0] product, input int slice);
        logic [43:0] extended;
        extended = {{17{product[26]}}, product};
        return extended << (8 * slice);
    endfunction

    logic               valid_2;
    logic [1:0]         kind_2;
    logic [2:0]         die_2;
    logic signed [27:0] ox_2;
    logic signed [27:0] oy_2;
    logic [43:0]        full_x;
    logic [43:0]        full_y;
    logic [27:0]        sum_x;
    logic [27:0]        sum_y;

    assign full_x = place(cos_a[0], 0) + place(cos_a[1], 1) + place(cos_a[2], 2)
                  - place(sin_b[0], 0) - place(sin_b[1], 1) - place(sin_b[2], 2) + ROUNDING;
    assign full_y = place(sin_a[0], 0) + place(sin_a[1], 1) + place(sin_a[2], 2)
                  + place(cos_b[0], 0) + place(cos_b[1], 1) + place(cos_b[2], 2) + ROUNDING;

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
            ox_2 <= ox_1;
            oy_2 <= oy_1;
            sum_x <= full_x[43:16];
            sum_y <= full_y[43:16];
        end
    end

    // stage 3: shift and offset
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
            out_x <= {sum_x[27], sum_x} + {ox_2[27], ox_2};
            out_y <= {sum_y[27], sum_y} + {oy_2[27], oy_2};
        end
    end

    assign out_valid = valid_3;
    assign pipeline_busy = valid_0 | valid_1 | valid_2 | valid_3;

endmodule
