// Wake logic of the core clock gate, on the free-running clk. Every wake term
// reloads a hold count, and the gate stays enabled until the count has run
// out with no term present. The enable reaches the gate through a register on
// the falling edge. gate_open qualifies the vertex port and is 1 only when
// the core edge at the end of the current cycle is passed.

module core_wake #(
    // After the last 1 into core_busy_wake, core_idle and then snapshot_stale
    // can still change before core_busy_wake is set again, so the gate must
    // pass two more edges than wake_any itself does. One edge is kept spare.
    parameter int GATE_HOLD_CYCLES = 3
) (
    input  logic clk,
    input  logic core_rst_n,

    input  logic vtx_valid,
    input  logic command_request_seen,
    input  logic refresh_request_seen,
    input  logic core_busy_wake,

    output logic core_clock_enable,
    output logic gate_open
);

    localparam int HOLD_BITS = $clog2(GATE_HOLD_CYCLES + 1);

    // wake terms
    logic vertex_wake;
    logic wake_any;

    always_ff @(posedge clk) begin
        vertex_wake <= vtx_valid;
    end

    assign wake_any = vertex_wake | command_request_seen | refresh_request_seen | !core_rst_n | core_busy_wake;

    // hold count
    // None of these registers has a reset. A core reset is itself a wake
    // term, so each of them loads a known value during the reset.
    logic [HOLD_BITS-1:0] hold_count;
    logic [HOLD_BITS-1:0] hold_next;

    always_comb begin
        if (wake_any) begin
            hold_next = HOLD_BITS'(GATE_HOLD_CYCLES);
        end else if (hold_count != '0) begin
            hold_next = hold_count - 1'b1;
        end else begin
            hold_next = '0;
        end
    end

    always_ff @(posedge clk) begin
        hold_count <= hold_next;
    end

    // gate enable
    logic enable_fall;

    always_ff @(negedge clk) begin
        enable_fall <= wake_any | (hold_count != '0);
    end

    assign core_clock_enable = enable_fall;

    // gate_open is taken from the hold count, not from enable_fall. In the
    // RTL enable_fall decides the edge that ends its own cycle, while on the
    // layout the falling stage sees the delayed wake tap one cycle late. A
    // nonzero hold count passes the next edge under both timings, so the port
    // never shows ready before a stopped edge. It reads 0 for one cycle more
    // than needed at each wake in the RTL, and at each close on the layout.
    always_ff @(posedge clk) begin
        gate_open <= (hold_next != '0);
    end

endmodule
