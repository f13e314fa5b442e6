// Triangle assembly. Stage A turns panel coordinates into group-relative
// ones with the origin of the last open beat. Stage B collects three
// vertices into a triangle, flags a die mismatch, and discards pending
// vertices when a command beat arrives between them.

module tri_asm (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               in_valid,
    input  logic [1:0]         in_kind,
    input  logic [2:0]         in_die,
    input  logic [28:0]        in_x,
    input  logic [28:0]        in_y,

    output logic               out_valid,
    output logic               out_close,
    output logic               out_die_mismatch,
    output logic [2:0][33:0]   out_x,
    output logic [2:0][33:0]   out_y,

    output logic               orphan,
    output logic [1:0]         orphan_count,
    output logic               vertices_pending,
    output logic               pipeline_busy
);

    localparam logic [1:0] KIND_VERTEX = 2'd0;
    localparam logic [1:0] KIND_OPEN = 2'd1;
    localparam logic [1:0] KIND_CLOSE = 2'd2;

    // stage A: group origin
    logic [19:0] group_column;
    logic [19:0] group_row;
    logic        valid_a;
    logic [1:0]  kind_a;
    logic [2:0]  die_a;
    logic [33:0] x_a;
    logic [33:0] y_a;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            group_column <= 20'd0;
            group_row <= 20'd0;
            valid_a <= 1'b0;
        end else begin
            valid_a <= in_valid;
            if (in_valid && in_kind == KIND_OPEN) begin
                group_column <= in_x[19:0];
                group_row <= in_y[19:0];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            kind_a <= in_kind;
            die_a <= in_die;
            x_a <= {{5{in_x[28]}}, in_x} - {{1{group_column[19]}}, group_column, 13'd0};
            y_a <= {{5{in_y[28]}}, in_y} - {{4{group_row[19]}}, group_row, 10'd0};
        end
    end

    // stage B: assembly
    logic [1:0]  count;
    logic [2:0]  die_first;
    logic [2:0]  die_second;
    logic        orphan_q;
    logic [1:0]  orphan_count_q;
    logic        emit;

    assign emit = valid_a && ((kind_a == KIND_VERTEX && count == 2'd2) || kind_a == KIND_CLOSE);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            out_valid <= 1'b0;
            orphan_q <= 1'b0;
            orphan_count_q <= 2'd0;
        end else begin
            out_valid <= emit;
            orphan_q <= valid_a && kind_a != KIND_VERTEX && count != 2'd0;
            if (valid_a) begin
                orphan_count_q <= count;
            end
            if (valid_a) begin
                if (kind_a == KIND_VERTEX) begin
                    count <= (count == 2'd2) ? 2'd0 : count + 2'd1;
                end else begin
                    count <= 2'd0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (valid_a && kind_a == KIND_VERTEX && count == 2'd0) begin
            die_first <= die_a;
            out_x[0] <= x_a;
            out_y[0] <= y_a;
        end
        if (valid_a && kind_a == KIND_VERTEX && count == 2'd1) begin
            die_second <= die_a;
            out_x[1] <= x_a;
            out_y[1] <= y_a;
        end
        if (emit) begin
            out_close <= (kind_a == KIND_CLOSE);
            out_die_mismatch <= (die_first != die_second) || (die_second != die_a);
            out_x[2] <= x_a;
            out_y[2] <= y_a;
        end
    end

    assign orphan = orphan_q;
    assign orphan_count = orphan_count_q;
    assign vertices_pending = (count != 2'd0);
    assign pipeline_busy = valid_a | out_valid;

endmodule
