// Two-entry skid buffer on the vertex link with a registered ready

module vtx_in (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        accept_enable,
    input  logic        gate_open,
    input  logic        test_mode,

    input  logic        vtx_valid,
    output logic        vtx_ready,
    input  logic [63:0] vtx_data,

    output logic        head_valid,
    output logic [63:0] head_data,
    input  logic        head_pop,
    output logic        empty
);

    logic [63:0] entry [2];
    logic        write_pointer;
    logic        read_pointer;
    logic [1:0]  count;
    logic        ready_q;
    logic        ready;
    logic        push;
    logic        pop;
    logic [1:0]  count_next;

    // The port and the write take the same ready, qualified by the core
    // clock gate, so a beat held across a stopped edge is written only once.
    // A core reset asserted while the gate is shut opens it, and gate_open
    // can rise one edge before the first core edge clears ready_q, so the
    // reset also takes the ready down directly. In test mode rst_n comes
    // straight from its pin, and that term is left out, so that scan shift
    // has no path from the rst_n port to the vtx_ready port.
    assign ready = ready_q & gate_open & (rst_n | test_mode);
    assign push = vtx_valid & ready;
    assign pop = head_pop & head_valid;
    assign count_next = count + {1'b0, push} - {1'b0, pop};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            count <= count_next;
            ready_q <= accept_enable && (count_next != 2'd2);
            if (push) begin
                write_pointer <= ~write_pointer;
            end
            if (pop) begin
                read_pointer <= ~read_pointer;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            entry[write_pointer] <= vtx_data;
        end
    end

    assign vtx_ready = ready;

    assign head_valid = (count != 2'd0);
    assign head_data = entry[read_pointer];
    assign empty = (count == 2'd0);

endmodule
