// Probes of the top's root clock gate, spine reset stages and snapshot refresh, bound into rast_top for RTL runs only

module top_gate_probe (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       core_clk,
    input  logic       core_clock_enable,
    input  logic       gate_open,
    input  logic       snapshot_stale,
    input  logic       vtx_ready,
    input  logic [7:0] part_clk_en,
    input  logic [7:0] lane_clk,
    input  logic       test_mode,
    input  logic       scan_en
);

    import top_gate_probe_pkg::*;

    // Edge counts
    always @(posedge core_clk)
        core_edges++;

    longint unsigned lane_edges [8];

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
        always @(posedge lane_clk[lane])
            lane_edges[lane]++;
    end

    // The enable and the test enable at the latch, as the rising edge sees them
    logic enable_at_edge;
    logic test_at_edge;

    always @(posedge clk) begin
        heartbeat++;
        enable_at_edge = core_clock_enable;
        test_at_edge = test_mode | scan_en;
    end

    // Each falling edge checks the rising edge before it against what was
    // seen at the falling edge one cycle earlier. A stopped core must never
    // show vtx_ready, gate_open, a clk_en or a stale snapshot. gate_open may
    // read low for one cycle whose closing edge is passed, as at a wake, but
    // never for two such cycles in a row outside test mode and reset.
    longint unsigned edges_then = 0;
    longint unsigned lane_then [8];
    bit sampled = 1'b0;
    logic ready_then;
    logic open_then;
    logic [7:0] clk_en_then;
    logic stale_then;
    logic test_then;
    logic reset_then;
    bit passed;
    bit held_back = 1'b0;
    bit held_back_then = 1'b0;

    always @(negedge clk) begin
        passed = core_edges != edges_then;
        if (armed && sampled) begin
            if (ready_then === 1'b1 && !passed)
                probe_error("vtx_ready was high in a cycle whose closing edge did not reach core_clk");
            if (open_then === 1'b1 && !passed)
                probe_error("gate_open was high in a cycle whose closing edge did not reach core_clk");
            held_back = open_then !== 1'b1 && passed && !test_then && reset_then === 1'b1 && rst_n === 1'b1;
            if (held_back && held_back_then)
                probe_error($sformatf("gate_open was %b in two cycles in a row whose closing edges reached core_clk",
                                      open_then));
            held_back_then = held_back;
            if (clk_en_then !== 8'd0 && !passed)
                probe_error($sformatf("core_clk stopped with clk_en %b", clk_en_then));
            if (stale_then === 1'b1 && !passed)
                probe_error("core_clk stopped with the snapshot stale");
            if (passed !== (enable_at_edge === 1'b1 || test_at_edge === 1'b1))
                probe_error($sformatf("core_clk edge %0d with enable %b and test enable %b", passed, enable_at_edge,
                                      test_at_edge));
            for (int lane = 0; lane < 8; lane++)
                if (lane_edges[lane] != lane_then[lane] + 1)
                    probe_error($sformatf("u_lane_%0d.clk had %0d edges in one clk cycle", lane,
                                          lane_edges[lane] - lane_then[lane]));
        end
        edges_then = core_edges;
        lane_then = lane_edges;
        ready_then = vtx_ready;
        open_then = gate_open;
        clk_en_then = part_clk_en;
        stale_then = snapshot_stale;
        test_then = test_mode | scan_en;
        reset_then = rst_n;
        sampled = 1'b1;
    end

    // Present values for the testbench
    always @(core_clock_enable)
        enable_now = core_clock_enable;

    always @(gate_open)
        open_now = gate_open;

endmodule

bind rast_top top_gate_probe u_top_gate_probe (
    .clk               (clk),
    .rst_n             (rst_n),
    .core_clk          (core_clk),
    .core_clock_enable (core_clock_enable),
    .gate_open         (u_wake.gate_open),
    .snapshot_stale    (u_perf.snapshot_stale),
    .vtx_ready         (vtx_ready),
    .part_clk_en       ({u_part_7.clk_en, u_part_6.clk_en, u_part_5.clk_en, u_part_4.clk_en,
                         u_part_3.clk_en, u_part_2.clk_en, u_part_1.clk_en, u_part_0.clk_en}),
    .lane_clk          ({u_lane_7.clk, u_lane_6.clk, u_lane_5.clk, u_lane_4.clk,
                         u_lane_3.clk, u_lane_2.clk, u_lane_1.clk, u_lane_0.clk}),
    .test_mode         (test_mode),
    .scan_en           (scan_en)
);

// Release of the spine's partition reset stages
// reset_root and reset_column are cleared straight from the rst_n pin, and
// neither timing mode times that release (the functional mode holds rst_n
// released, and so does scan shift). It is safe only because both stages
// load 0 at the first core edge after the release: the core reset
// synchronizer still holds its output low, and reset_root is still clear.
// This probe fails the run if either stage holds anything but 0 after that
// edge, at power-up and at every later release of the pin.

module spine_reset_probe (
    input logic       core_clk,
    input logic       reset_pin_n,
    input logic       reset_root,
    input logic [3:0] reset_column,
    input logic       test_mode
);

    import top_gate_probe_pkg::*;

    logic pin_then = 1'b0;
    bit released = 1'b0;

    // Read at the next edge, the stages still show what the first edge loaded
    always @(posedge core_clk) begin
        if (released && (reset_root !== 1'b0 || reset_column !== 4'd0))
            probe_error($sformatf("spine reset stages %b %b after the first edge of a release", reset_root,
                                  reset_column));
        released = !test_mode && pin_then === 1'b0 && reset_pin_n === 1'b1;
        pin_then = reset_pin_n;
    end

endmodule

bind rast_top spine_reset_probe u_spine_reset_probe (
    .core_clk     (core_clk),
    .reset_pin_n  (u_spine.reset_pin_n),
    .reset_root   (u_spine.reset_root),
    .reset_column (u_spine.reset_column),
    .test_mode    (test_mode)
);

// Snapshot refresh against the end of MBIST
// Each pclk edge publishes the snapshot that the read data registered at it
// comes from: its number, and when the core loaded its hold copy and pclk
// loaded it. The testbench holds each read against the last rise of
// BIST_DONE.

module snapshot_probe (
    input logic clk,
    input logic pclk,
    input logic refresh,
    input logic refresh_done,
    input logic bist_done
);

    import top_gate_probe_pkg::*;

    // core side: the hold copy loads at the edge that ends a refresh cycle
    realtime hold_at = 0.0;
    bit hold_next = 1'b0;

    always @(posedge clk)
        if (hold_next)
            hold_at = $realtime;

    always @(negedge clk)
        hold_next = refresh === 1'b1;

    always @(posedge bist_done)
        bist_end_at = $realtime;

    // pclk side
    int unsigned loads = 0;
    realtime snapshot_hold_at = 0.0;
    realtime snapshot_load_at = 0.0;
    bit load_next = 1'b0;

    always @(negedge pclk)
        load_next = refresh_done === 1'b1;

    always @(posedge pclk) begin
        served_snapshot = loads;
        served_hold_at = snapshot_hold_at;
        served_load_at = snapshot_load_at;
        if (load_next) begin
            loads++;
            snapshot_hold_at = hold_at;
            snapshot_load_at = $realtime;
        end
    end

endmodule

bind rast_top snapshot_probe u_snapshot_probe (
    .clk          (clk),
    .pclk         (pclk),
    .refresh      (refresh),
    .refresh_done (u_apb_regs.refresh_done),
    .bist_done    (bist_done)
);
