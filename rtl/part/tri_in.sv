// Partition input FIFO on the triangle bus, with a registered tri_ready

module tri_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        hold_ready,

    input  logic        tri_valid,
    input  logic [97:0] tri_data,
    output logic        tri_ready,

    output logic        head_valid,
    output logic        head_close,
    output logic [95:0] head_tri,
    input  logic        pop,

    output logic        not_empty
);

    // Ready falls with 4 of the 16 entries used, which leaves room for the 12
    // beats that the top may still have on their way.
    localparam int DEPTH = 16;
    localparam logic [4:0] READY_LIMIT = 5'd4;

    logic [96:0] entry [DEPTH];
    logic [3:0]  write_ptr;
    logic [3:0]  read_ptr;
    logic [4:0]  count;
    logic [4:0]  count_next;
    logic        push;
    logic        take;

    assign push = tri_valid && !flush;
    assign take = pop && head_valid;

    always_comb begin
        count_next = count;
        if (push && !take) begin
            count_next = count + 5'd1;
        end else if (take && !push) begin
            count_next = count - 5'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_ptr] <= {tri_data[97:96] == 2'd1, tri_data[95:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            write_ptr <= '0;
            read_ptr <= '0;
            count <= '0;
            tri_ready <= 1'b0;
        end else begin
            if (push) begin
                write_ptr <= write_ptr + 4'd1;
            end
            if (take) begin
                read_ptr <= read_ptr + 4'd1;
            end
            count <= count_next;
            tri_ready <= !hold_ready && (count_next < READY_LIMIT);
        end
    end

    assign head_valid = (count != 5'd0);
    assign head_close = entry[read_ptr][96];
    assign head_tri = entry[read_ptr][95:0];
    assign not_empty = head_valid;

    // Bus protocol checks
    always_ff @(posedge clk) begin
        if (rst_n && !flush && tri_valid) begin
            assert (count != 5'd16 || take)
                else $error("tri_in: beat arrived at a full FIFO");
            assert (tri_data[97:96] < 2'd2)
                else $error("tri_in: beat kind %0d is never sent", tri_data[97:96]);
        end
    end

endmodule
