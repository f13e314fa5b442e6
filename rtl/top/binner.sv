// Binner. Stage C forms the bounding box, stage D compares it with the
// extent limit and the eight tile columns, and stage E drops or queues the
// triangle. The issue stage sends the queue head in one cycle to every
// partition in its mask (all eight for a close) once each of them shows room
// and has had its clock enable up for two cycles. Each partition's clk_en is
// held for 16 cycles after every beat sent to it and then drops once busy has
// been low for two cycles in a row.

module binner #(
    parameter int QUEUE_DEPTH = 8
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               in_valid,
    input  logic               in_close,
    input  logic               in_die_mismatch,
    input  logic [2:0][33:0]   in_x,
    input  logic [2:0][33:0]   in_y,

    input  logic [7:0]         ready_seen,
    input  logic [7:0]         busy_seen,
    input  logic               force_clock_on,

    output logic [7:0]         tri_valid,
    output logic [97:0]        tri_data,
    output logic [7:0]         clk_en_request,

    output logic [1:0]         credit_release,
    output logic               count_triangle,
    output logic               count_culled,
    output logic               count_oversize,
    output logic               count_die,
    output logic               beats_held,
    output logic               partitions_held
);

    localparam logic signed [33:0] EXTENT_LIMIT = 34'sd16384;
    localparam logic [4:0] CLOCK_HOLD_CYCLES = 5'd16;

    // stage C: bounding box
    logic               valid_c;
    logic               close_c;
    logic               mismatch_c;
    logic signed [33:0] x_min_c;
    logic signed [33:0] x_max_c;
    logic signed [33:0] y_min_c;
    logic signed [33:0] y_max_c;
    logic [95:0]        coords_c;

    logic signed [33:0] x0;
    logic signed [33:0] x1;
    logic signed [33:0] x2;
    logic signed [33:0] y0;
    logic signed [33:0] y1;
    logic signed [33:0] y2;
    logic signed [33:0] x_min_01;
    logic signed [33:0] x_max_01;
    logic signed [33:0] y_min_01;
    logic signed [33:0] y_max_01;

    assign x0 = in_x[0];
    assign x1 = in_x[1];
    assign x2 = in_x[2];
    assign y0 = in_y[0];
    assign y1 = in_y[1];
    assign y2 = in_y[2];
    assign x_min_01 = (x1 < x0) ? x1 : x0;
    assign x_max_01 = (x1 > x0) ? x1 : x0;
    assign y_min_01 = (y1 < y0) ? y1 : y0;
    assign y_max_01 = (y1 > y0) ? y1 : y0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_c <= 1'b0;
        end else begin
            valid_c <= in_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (in_valid) begin
            close_c <= in_close;
            mismatch_c <= in_die_mismatch;
            x_min_c <= (x2 < x_min_01) ? x2 : x_min_01;
            x_max_c <= (x2 > x_max_01) ? x2 : x_max_01;
            y_min_c <= (y2 < y_min_01) ? y2 : y_min_01;
            y_max_c <= (y2 > y_max_01) ? y2 : y_max_01;
            coords_c <= {y2[15:0], x2[15:0], y1[15:0], x1[15:0], y0[15:0], x0[15:0]};
        end
    end

    // stage D: extent and columns
    logic        valid_d;
    logic        close_d;
    logic        mismatch_d;
    logic        oversize_d;
    logic [7:0]  mask_d;
    logic [95:0] coords_d;
    logic [7:0]  column_mask;
    logic        rows_hit;

    always_comb begin
        rows_hit = (y_max_c >= 34'sd0) && (y_min_c <= 34'sd1023);
        for (int p = 0; p < 8; p++) begin
            column_mask[p] = rows_hit && (x_max_c >= 34'sd1024 * p) && (x_min_c <= 34'sd1024 * p + 34'sd1023);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            valid_d <= 1'b0;
        end else begin
            valid_d <= valid_c;
        end
    end

    always_ff @(posedge clk) begin
        if (valid_c) begin
            close_d <= close_c;
            mismatch_d <= mismatch_c;
            oversize_d <= (x_max_c - x_min_c > EXTENT_LIMIT) || (y_max_c - y_min_c > EXTENT_LIMIT);
            mask_d <= column_mask;
            coords_d <= close_c ? 96'd0 : coords_c;
        end
    end

    // stage E: binning rules in order
    logic drop_die;
    logic drop_oversize;
    logic culled;
    logic queue_push;

    assign drop_die = valid_d && !close_d && mismatch_d;
    assign drop_oversize = valid_d && !close_d && !mismatch_d && oversize_d;
    assign culled = valid_d && !close_d && !mismatch_d && !oversize_d && (mask_d == 8'd0);
    assign queue_push = valid_d && (close_d || (!mismatch_d && !oversize_d && mask_d != 8'd0));

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count_triangle <= 1'b0;
            count_culled <= 1'b0;
            count_oversize <= 1'b0;
            count_die <= 1'b0;
        end else begin
            count_triangle <= queue_push && !close_d;
            count_culled <= culled;
            count_oversize <= drop_oversize;
            count_die <= drop_die;
        end
    end

    // queue
    localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

    logic [104:0]            queue_entry [QUEUE_DEPTH];
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS-1:0] head_pointer;
    logic [POINTER_BITS:0]   queue_count;
    logic                    head_valid;
    logic                    head_close;
    logic [7:0]              head_mask;
    logic [95:0]             head_coords;
    logic                    queue_pop;

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_entry[write_pointer] <= {close_d, mask_d, coords_d};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            head_pointer <= '0;
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + (POINTER_BITS + 1)'(queue_push) - (POINTER_BITS + 1)'(queue_pop);
            if (queue_push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (queue_pop) begin
                read_pointer <= read_pointer + 1'b1;
                head_pointer <= head_pointer + 1'b1;
            end
        end
    end

    assign head_valid = (queue_count != '0);
    // The close and mask bits decide the issue in the same cycle, so they are
    // read with their own copy of the pointer. The shared one drives all 105
    // bits of the read and was the slowest path into queue_count.
    assign {head_close, head_mask} = queue_entry[head_pointer][104:96];
    assign head_coords = queue_entry[read_pointer][95:0];

    assign credit_release = {1'b0, queue_pop} + {1'b0, valid_d && !queue_push};

    // issue
    logic [7:0] target;
    logic [7:0] awake;
    logic       issue;

    // A partition is awake once its request has been up at the last two
    // edges. Testing the request itself as well keeps a beat from leaving in
    // the cycle after the request drops, while awake still shows the old value.
    assign target = head_valid ? (head_close ? 8'hFF : head_mask) : 8'h00;
    assign issue = head_valid && ((target & ~(ready_seen & awake & clk_en_request)) == 8'h00);
    assign queue_pop = issue;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tri_valid <= 8'h00;
        end else begin
            tri_valid <= issue ? target : 8'h00;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            tri_data <= {1'b0, head_close, head_coords};
        end
    end

    // clock enables
    logic [7:0][4:0] hold_count;
    logic [7:0][1:0] quiet_count;
    logic [7:0]      hold_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            hold_count <= '0;
            quiet_count <= '0;
            clk_en_request <= 8'hFF;
            awake <= 8'hFF;
        end else begin
            awake <= clk_en_request;
            for (int p = 0; p < 8; p++) begin
                if (issue && target[p]) begin
                    hold_count[p] <= CLOCK_HOLD_CYCLES;
                end else if (hold_count[p] != 5'd0) begin
                    hold_count[p] <= hold_count[p] - 5'd1;
                end

                if (hold_count[p] != 5'd0 || busy_seen[p]) begin
                    quiet_count[p] <= 2'd0;
                end else if (quiet_count[p] != 2'd2) begin
                    quiet_count[p] <= quiet_count[p] + 2'd1;
                end

                if (target[p] || force_clock_on) begin
                    clk_en_request[p] <= 1'b1;
                end else if (hold_count[p] == 5'd0 && quiet_count[p] == 2'd2) begin
                    clk_en_request[p] <= 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            hold_active[p] = (hold_count[p] != 5'd0);
        end
    end

    assign beats_held = valid_c | valid_d | head_valid | (tri_valid != 8'h00);
    assign partitions_held = (hold_active != 8'h00);

endmodule
