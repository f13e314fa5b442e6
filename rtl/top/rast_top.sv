// Cerussite-RAST top level. Vertices pass the skid buffer, the transform and
// triangle assembly, are binned and sent down the spine to the eight
// partitions, whose coverage leaves through the serializer lanes. APB reaches
// the core only through the two handshakes in apb_regs. Everything but the
// wake unit, the reset and request synchronizers and the lanes runs on
// core_clk, from a root gate that opens for the vertex port, an APB request,
// a reset or work still held in the core.

module rast_top (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pclk,
    input  logic        presetn,

    input  logic        vtx_valid,
    output logic        vtx_ready,
    input  logic [63:0] vtx_data,

    input  logic [11:0] apb_paddr,
    input  logic        apb_psel,
    input  logic        apb_penable,
    input  logic        apb_pwrite,
    input  logic [31:0] apb_pwdata,
    output logic [31:0] apb_prdata,
    output logic        apb_pready,
    output logic        apb_pslverr,

    output logic [7:0]  ser_p,
    output logic [7:0]  ser_n,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [17:0] scan_in,
    output logic [17:0] scan_out
);

    // core reset and clock gate
    logic core_rst_n;
    logic core_clk;
    logic core_clock_enable;
    logic gate_open;
    logic core_busy_wake;
    logic command_request_seen;
    logic refresh_request_seen;

    // The wake unit has a reset synchronizer of its own on clk, so that
    // rst_n starts a stopped core. The core's own synchronizer runs on
    // core_clk beside the registers that it resets, and the wake keeps the
    // gate open until it has released.
    logic wake_rst_n;

    rst_sync u_wake_reset (
        .clk       (clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n_out (wake_rst_n)
    );

    rst_sync u_core_reset (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    clk_gate u_core_gate (
        .clk         (clk),
        .enable      (core_clock_enable),
        .test_enable (test_mode | scan_en),
        .gated_clk   (core_clk)
    );

    // In test mode the gate's test enable keeps core_clk running, and the
    // wake logic is held out of reset, so that scan shift has no path from
    // the rst_n port into its falling-edge stage.
    core_wake u_wake (
        .clk                  (clk),
        .core_rst_n           (wake_rst_n | test_mode),
        .vtx_valid            (vtx_valid),
        .command_request_seen (command_request_seen),
        .refresh_request_seen (refresh_request_seen),
        .core_busy_wake       (core_busy_wake),
        .core_clock_enable    (core_clock_enable),
        .gate_open            (gate_open)
    );

    // APB reset
    logic apb_rst_n;
    logic apb_up_seen;

    rst_sync u_apb_reset (
        .clk       (pclk),
        .arst_n    (presetn),
        .test_mode (test_mode),
        .rst_n_out (apb_rst_n)
    );

    cdc_sync u_apb_reset_seen (
        .clk      (core_clk),
        .data_in  (apb_rst_n),
        .data_out (apb_up_seen)
    );

    // APB registers
    logic [735:0]          shadow_table;
    logic                  command_request;
    logic                  command_commit;
    logic                  command_clear;
    logic                  command_bist;
    logic                  command_accept;
    logic                  command_refused;
    logic                  command_acknowledge;
    logic                  refresh;
    logic                  refresh_acknowledge;
    logic                  snapshot_stale;
    logic [3:0]            hold_error;
    logic [4:0][31:0]      hold_drop;
    logic [7:0][2:0][31:0] hold_part;
    logic [20:0]           hold_status;
    logic [31:0]           hold_fail_sram;

    apb_regs u_apb_regs (
        .pclk                 (pclk),
        .prst_n               (apb_rst_n),
        .test_mode            (test_mode),
        .paddr                (apb_paddr),
        .psel                 (apb_psel),
        .penable              (apb_penable),
        .pwrite               (apb_pwrite),
        .pwdata               (apb_pwdata),
        .prdata               (apb_prdata),
        .pready               (apb_pready),
        .pslverr              (apb_pslverr),
        .shadow_table         (shadow_table),
        .clk                  (clk),
        .core_clk             (core_clk),
        .core_rst_n           (core_rst_n),
        .command_request      (command_request),
        .command_commit       (command_commit),
        .command_clear        (command_clear),
        .command_bist         (command_bist),
        .command_accept       (command_accept),
        .command_refused      (command_refused),
        .command_request_seen (command_request_seen),
        .command_acknowledge  (command_acknowledge),
        .refresh              (refresh),
        .refresh_request_seen (refresh_request_seen),
        .refresh_acknowledge  (refresh_acknowledge),
        .snapshot_stale       (snapshot_stale),
        .hold_error           (hold_error),
        .hold_drop            (hold_drop),
        .hold_part            (hold_part),
        .hold_status          (hold_status),
        .hold_fail_sram       (hold_fail_sram)
    );

    // requests and MBIST
    logic       capture;
    logic       clear;
    logic       core_idle;
    logic [7:0] bist_done_seen;
    logic [7:0] bist_fail_seen;
    logic       bist_start;
    logic       bist_hold;
    logic       bist_running;
    logic       bist_done;
    logic       bist_fail;
    logic [7:0] bist_fail_part;
    logic [7:0][3:0] bist_fail_sram_seen;
    logic [31:0] bist_fail_sram;
    logic       bist_fail_sram_load;

    bist_ctl u_bist_ctl (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .command_request (command_request),
        .command_commit  (command_commit),
        .command_clear   (command_clear),
        .command_bist    (command_bist),
        .command_accept  (command_accept),
        .command_refused (command_refused),
        .capture         (capture),
        .clear           (clear),
        .core_idle       (core_idle),
        .bist_done_seen  (bist_done_seen),
        .bist_fail_seen  (bist_fail_seen),
        .bist_fail_sram_seen (bist_fail_sram_seen),
        .bist_start      (bist_start),
        .bist_hold       (bist_hold),
        .bist_running    (bist_running),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_fail_part  (bist_fail_part),
        .bist_fail_sram  (bist_fail_sram),
        .bist_fail_sram_load (bist_fail_sram_load)
    );

    // die table
    logic [735:0] active_table;
    logic         swap_pending;
    logic         boundary;
    logic         table_valid;
    logic         table_loaded;

    die_table u_die_table (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .apb_in_reset (!apb_up_seen),
        .shadow_table (shadow_table),
        .capture      (capture),
        .boundary     (boundary),
        .active_table (active_table),
        .swap_pending (swap_pending),
        .table_valid  (table_valid),
        .table_loaded (table_loaded)
    );

    // vertex link
    logic [7:0]  ready_seen;
    logic        partitions_up;
    logic        head_valid;
    logic [63:0] head_data;
    logic        head_pop;
    logic        link_empty;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            partitions_up <= 1'b0;
        end else if (ready_seen == 8'hFF) begin
            partitions_up <= 1'b1;
        end
    end

    vtx_in u_vtx_in (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .accept_enable (table_loaded && partitions_up && !bist_hold),
        .gate_open     (gate_open),
        .test_mode     (test_mode),
        .vtx_valid     (vtx_valid),
        .vtx_ready     (vtx_ready),
        .vtx_data      (vtx_data),
        .head_valid    (head_valid),
        .head_data     (head_data),
        .head_pop      (head_pop),
        .empty         (link_empty)
    );

    // transform
    logic [1:0]  credit_release;
    logic        bad_kind;
    logic        xform_busy;
    logic        xform_valid;
    logic [1:0]  xform_kind;
    logic [2:0]  xform_die;
    logic [28:0] xform_x;
    logic [28:0] xform_y;

    xform u_xform (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .head_valid     (head_valid),
        .head_data      (head_data),
        .head_pop       (head_pop),
        .active_table   (active_table),
        .swap_pending   (swap_pending),
        .boundary       (boundary),
        .credit_release (credit_release),
        .bad_kind       (bad_kind),
        .pipeline_busy  (xform_busy),
        .out_valid      (xform_valid),
        .out_kind       (xform_kind),
        .out_die        (xform_die),
        .out_x          (xform_x),
        .out_y          (xform_y)
    );

    // triangle assembly
    logic             triangle_valid;
    logic             triangle_close;
    logic             triangle_die_mismatch;
    logic [2:0][33:0] triangle_x;
    logic [2:0][33:0] triangle_y;
    logic             orphan;
    logic [1:0]       orphan_count;
    logic             vertices_pending;
    logic             assembly_busy;

    tri_asm u_tri_asm (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .in_valid         (xform_valid),
        .in_kind          (xform_kind),
        .in_die           (xform_die),
        .in_x             (xform_x),
        .in_y             (xform_y),
        .out_valid        (triangle_valid),
        .out_close        (triangle_close),
        .out_die_mismatch (triangle_die_mismatch),
        .out_x            (triangle_x),
        .out_y            (triangle_y),
        .orphan           (orphan),
        .orphan_count     (orphan_count),
        .vertices_pending (vertices_pending),
        .pipeline_busy    (assembly_busy)
    );

    // binner
    logic [7:0]  busy_seen;
    logic [7:0]  bin_tri_valid;
    logic [97:0] bin_tri_data;
    logic [7:0]  clk_en_request;
    logic        count_triangle;
    logic        count_culled;
    logic        count_oversize;
    logic        count_die;
    logic        binner_beats_held;
    logic        partitions_held;

    binner u_binner (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .in_valid        (triangle_valid),
        .in_close        (triangle_close),
        .in_die_mismatch (triangle_die_mismatch),
        .in_x            (triangle_x),
        .in_y            (triangle_y),
        .ready_seen      (ready_seen),
        .busy_seen       (busy_seen),
        .force_clock_on  (bist_hold),
        .tri_valid       (bin_tri_valid),
        .tri_data        (bin_tri_data),
        .clk_en_request  (clk_en_request),
        .credit_release  (credit_release),
        .count_triangle  (count_triangle),
        .count_culled    (count_culled),
        .count_oversize  (count_oversize),
        .count_die       (count_die),
        .beats_held      (binner_beats_held),
        .partitions_held (partitions_held)
    );

    // spine
    logic [7:0]       part_tri_valid;
    logic [3:0][97:0] column_tri_data;
    logic [7:0]       part_clk_en;
    logic [7:0]       part_bist_start;
    logic [7:0]       part_rst_n;
    logic [7:0]       part_tri_ready;
    logic [7:0]       part_busy;
    logic [7:0]       part_stat_block;
    logic [7:0]       part_stat_active;
    logic [7:0]       part_stat_stall;
    logic [7:0]       part_bist_done;
    logic [7:0]       part_bist_fail;
    logic [7:0][3:0]  part_bist_fail_sram;
    logic [7:0]       stat_block_seen;
    logic [7:0]       stat_active_seen;
    logic [7:0]       stat_stall_seen;
    logic             spine_beats_held;
    logic             spine_awake;

    // The spine asserts the partitions' and lanes' resets at once from the
    // rst_n pin, and releases them two core clock cycles after the core reset,
    // through a register at the spine root and one in each column stage. The
    // partitions take rst_n straight from the pin in test mode, and the
    // spine's column stages then get no clear from it.
    spine u_spine (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .reset_pin_n      (rst_n | test_mode),
        .test_mode        (test_mode),
        .tri_valid        (bin_tri_valid),
        .tri_data         (bin_tri_data),
        .clk_en_request   (clk_en_request),
        .bist_start       (bist_start),
        .part_tri_valid   (part_tri_valid),
        .column_tri_data  (column_tri_data),
        .part_clk_en      (part_clk_en),
        .part_bist_start  (part_bist_start),
        .part_rst_n       (part_rst_n),
        .part_tri_ready   (part_tri_ready),
        .part_busy        (part_busy),
        .part_stat_block  (part_stat_block),
        .part_stat_active (part_stat_active),
        .part_stat_stall  (part_stat_stall),
        .part_bist_done   (part_bist_done),
        .part_bist_fail   (part_bist_fail),
        .part_bist_fail_sram (part_bist_fail_sram),
        .ready_seen       (ready_seen),
        .busy_seen        (busy_seen),
        .stat_block_seen  (stat_block_seen),
        .stat_active_seen (stat_active_seen),
        .stat_stall_seen  (stat_stall_seen),
        .bist_done_seen   (bist_done_seen),
        .bist_fail_seen   (bist_fail_seen),
        .bist_fail_sram_seen (bist_fail_sram_seen),
        .beats_held       (spine_beats_held),
        .column_awake     (spine_awake)
    );

    // idle
    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_idle <= 1'b0;
        end else begin
            core_idle <= link_empty && !xform_busy && !assembly_busy && !vertices_pending
                         && !binner_beats_held && !partitions_held && !spine_beats_held && (busy_seen == 8'h00);
        end
    end

    // counters
    perf u_perf (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .clear          (clear),
        .count_oversize (count_oversize),
        .count_die      (count_die),
        .orphan         (orphan),
        .orphan_count   (orphan_count),
        .count_culled   (count_culled),
        .count_triangle (count_triangle),
        .bad_kind       (bad_kind),
        .stat_block     (stat_block_seen),
        .stat_active    (stat_active_seen),
        .stat_stall     (stat_stall_seen),
        .status_core    ({bist_fail_part, busy_seen, table_valid, core_idle, bist_fail, bist_done, bist_running}),
        .bist_fail_sram (bist_fail_sram),
        .bist_fail_sram_load (bist_fail_sram_load),
        .refresh        (refresh),
        .snapshot_stale (snapshot_stale),
        .hold_error     (hold_error),
        .hold_drop      (hold_drop),
        .hold_part      (hold_part),
        .hold_status    (hold_status),
        .hold_fail_sram (hold_fail_sram)
    );

    // wake terms from the core
    // Each term that can still change the core without a wake from the ports
    // must be here, and the hold count of the wake unit covers the few
    // registers that change after the last of them falls. The register runs
    // on clk, where the layout gives it half a cycle to the gate's
    // falling-edge register. Its inputs are core_clk registers, which hold
    // while the gate is shut, so it reads the same value as a core_clk
    // register would.
    always_ff @(posedge clk) begin
        core_busy_wake <= !core_rst_n || !table_loaded
                          || (clk_en_request != 8'h00) || spine_awake
                          || !link_empty || xform_busy || assembly_busy || vertices_pending
                          || binner_beats_held || partitions_held
                          || bist_hold || command_acknowledge || refresh_acknowledge || snapshot_stale;
    end

    // partitions and lanes
    logic [7:0]        cov_valid;
    logic [7:0]        cov_ready;
    logic [7:0][63:0]  cov_data;
    logic [7:0]        cov_last;
    logic [7:0]        cov_blank;

    // the top's own chains are stitched after synthesis
    assign scan_out[1:0] = 2'b00;

    rast_part u_part_0 (
        .clk         (core_clk),
        .rst_n       (part_rst_n[0]),
        .tri_valid   (part_tri_valid[0]),
        .tri_ready   (part_tri_ready[0]),
        .tri_data    (column_tri_data[0]),
        .cov_valid   (cov_valid[0]),
        .cov_ready   (cov_ready[0]),
        .cov_data    (cov_data[0]),
        .cov_last    (cov_last[0]),
        .cov_blank   (cov_blank[0]),
        .clk_en      (part_clk_en[0]),
        .busy        (part_busy[0]),
        .stat_block  (part_stat_block[0]),
        .stat_active (part_stat_active[0]),
        .stat_stall  (part_stat_stall[0]),
        .bist_start  (part_bist_start[0]),
        .bist_done   (part_bist_done[0]),
        .bist_fail   (part_bist_fail[0]),
        .bist_fail_sram (part_bist_fail_sram[0]),
        .part_id     (3'd0),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[3:2]),
        .scan_out    (scan_out[3:2])
    );

    ser_lane u_lane_0 (
        .clk       (clk),
        .rst_n     (part_rst_n[0]),
        .cov_valid (cov_valid[0]),
        .cov_ready (cov_ready[0]),
        .cov_data  (cov_data[0]),
        .cov_last  (cov_last[0]),
        .cov_blank (cov_blank[0]),
        .ser_p     (ser_p[0]),
        .ser_n     (ser_n[0])
    );

    rast_part u_part_1 (
        .clk         (core_clk),
        .rst_n       (part_rst_n[1]),
        .tri_valid   (part_tri_valid[1]),
        .tri_ready   (part_tri_ready[1]),
        .tri_data    (column_tri_data[1]),
        .cov_valid   (cov_valid[1]),
        .cov_ready   (cov_ready[1]),
        .cov_data    (cov_data[1]),
        .cov_last    (cov_last[1]),
        .cov_blank   (cov_blank[1]),
        .clk_en      (part_clk_en[1]),
        .busy        (part_busy[1]),
        .stat_block  (part_stat_block[1]),
        .stat_active (part_stat_active[1]),
        .stat_stall  (part_stat_stall[1]),
        .bist_start  (part_bist_start[1]),
        .bist_done   (part_bist_done[1]),
        .bist_fail   (part_bist_fail[1]),
        .bist_fail_sram (part_bist_fail_sram[1]),
        .part_id     (3'd1),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[5:4]),
        .scan_out    (scan_out[5:4])
    );

    ser_lane u_lane_1 (
        .clk       (clk),
        .rst_n     (part_rst_n[1]),
        .cov_valid (cov_valid[1]),
        .cov_ready (cov_ready[1]),
        .cov_data  (cov_data[1]),
        .cov_last  (cov_last[1]),
        .cov_blank (cov_blank[1]),
        .ser_p     (ser_p[1]),
        .ser_n     (ser_n[1])
    );

    rast_part u_part_2 (
        .clk         (core_clk),
        .rst_n       (part_rst_n[2]),
        .tri_valid   (part_tri_valid[2]),
        .tri_ready   (part_tri_ready[2]),
        .tri_data    (column_tri_data[2]),
        .cov_valid   (cov_valid[2]),
        .cov_ready   (cov_ready[2]),
        .cov_data    (cov_data[2]),
        .cov_last    (cov_last[2]),
        .cov_blank   (cov_blank[2]),
        .clk_en      (part_clk_en[2]),
        .busy        (part_busy[2]),
        .stat_block  (part_stat_block[2]),
        .stat_active (part_stat_active[2]),
        .stat_stall  (part_stat_stall[2]),
        .bist_start  (part_bist_start[2]),
        .bist_done   (part_bist_done[2]),
        .bist_fail   (part_bist_fail[2]),
        .bist_fail_sram (part_bist_fail_sram[2]),
        .part_id     (3'd2),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[7:6]),
        .scan_out    (scan_out[7:6])
    );

    ser_lane u_lane_2 (
        .clk       (clk),
        .rst_n     (part_rst_n[2]),
        .cov_valid (cov_valid[2]),
        .cov_ready (cov_ready[2]),
        .cov_data  (cov_data[2]),
        .cov_last  (cov_last[2]),
        .cov_blank (cov_blank[2]),
        .ser_p     (ser_p[2]),
        .ser_n     (ser_n[2])
    );

    rast_part u_part_3 (
        .clk         (core_clk),
        .rst_n       (part_rst_n[3]),
        .tri_valid   (part_tri_valid[3]),
        .tri_ready   (part_tri_ready[3]),
        .tri_data    (column_tri_data[3]),
        .cov_valid   (cov_valid[3]),
        .cov_ready   (cov_ready[3]),
        .cov_data    (cov_data[3]),
        .cov_last    (cov_last[3]),
        .cov_blank   (cov_blank[3]),
        .clk_en      (part_clk_en[3]),
        .busy        (part_busy[3]),
        .stat_block  (part_stat_block[3]),
        .stat_active (part_stat_active[3]),
        .stat_stall  (part_stat_stall[3]),
        .bist_start  (part_bist_start[3]),
        .bist_done   (part_bist_done[3]),
        .bist_fail   (part_bist_fail[3]),
        .bist_fail_sram (part_bist_fail_sram[3]),
        .part_id     (3'd3),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[9:8]),
        .scan_out    (scan_out[9:8])
    );

    ser_lane u_lane_3 (
        .clk       (clk),
        .rst_n     (part_rst_n[3]),
        .cov_valid (cov_valid[3]),
        .cov_ready (cov_ready[3]),
        .cov_data  (cov_data[3]),
        .cov_last  (cov_last[3]),
        .cov_blank (cov_blank[3]),
        .ser_p     (ser_p[3]),
        .ser_n     (ser_n[3])
    );

    rast_part u_part_4 (
        .clk         (core_clk),
        .rst_n       (part_rst_n[4]),
        .tri_valid   (part_tri_valid[4]),
        .tri_ready   (part_tri_ready[4]),
        .tri_data    (column_tri_data[0]),
        .cov_valid   (cov_valid[4]),
        .cov_ready   (cov_ready[4]),
        .cov_data    (cov_data[4]),
        .cov_last    (cov_last[4]),
        .cov_blank   (cov_blank[4]),
        .clk_en      (part_clk_en[4]),
        .busy        (part_busy[4]),
        .stat_block  (part_stat_block[4]),
        .stat_active (part_stat_active[4]),
        .stat_stall  (part_stat_stall[4]),
        .bist_start  (part_bist_start[4]),
        .bist_done   (part_bist_done[4]),
        .bist_fail   (part_bist_fail[4]),
        .bist_fail_sram (part_bist_fail_sram[4]),
        .part_id     (3'd4),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[11:10]),
        .scan_out    (scan_out[11:10])
    );

    ser_lane u_lane_4 (
        .clk       (clk),
        .rst_n     (part_rst_n[4]),
        .cov_valid (cov_valid[4]),
        .cov_ready (cov_ready[4]),
        .cov_data  (cov_data[4]),
        .cov_last  (cov_last[4]),
        .cov_blank (cov_blank[4]),
        .ser_p     (ser_p[4]),
        .ser_n     (ser_n[4])
    );

    rast_part u_part_5 (
        .clk         (core_clk),
        .rst_n       (part_rst_n[5]),
        .tri_valid   (part_tri_valid[5]),
        .tri_ready   (part_tri_ready[5]),
        .tri_data    (column_tri_data[1]),
        .cov_valid   (cov_valid[5]),
        .cov_ready   (cov_ready[5]),
        .cov_data    (cov_data[5]),
        .cov_last    (cov_last[5]),
        .cov_blank   (cov_blank[5]),
        .clk_en      (part_clk_en[5]),
        .busy        (part_busy[5]),
        .stat_block  (part_stat_block[5]),
        .stat_active (part_stat_active[5]),
        .stat_stall  (part_stat_stall[5]),
        .bist_start  (part_bist_start[5]),
        .bist_done   (part_bist_done[5]),
        .bist_fail   (part_bist_fail[5]),
        .bist_fail_sram (part_bist_fail_sram[5]),
        .part_id     (3'd5),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[13:12]),
        .scan_out    (scan_out[13:12])
    );

    ser_lane u_lane_5 (
        .clk       (clk),
        .rst_n     (part_rst_n[5]),
        .cov_valid (cov_valid[5]),
        .cov_ready (cov_ready[5]),
        .cov_data  (cov_data[5]),
        .cov_last  (cov_last[5]),
        .cov_blank (cov_blank[5]),
        .ser_p     (ser_p[5]),
        .ser_n     (ser_n[5])
    );

    rast_part u_part_6 (
        .clk         (core_clk),
        .rst_n       (part_rst_n[6]),
        .tri_valid   (part_tri_valid[6]),
        .tri_ready   (part_tri_ready[6]),
        .tri_data    (column_tri_data[2]),
        .cov_valid   (cov_valid[6]),
        .cov_ready   (cov_ready[6]),
        .cov_data    (cov_data[6]),
        .cov_last    (cov_last[6]),
        .cov_blank   (cov_blank[6]),
        .clk_en      (part_clk_en[6]),
        .busy        (part_busy[6]),
        .stat_block  (part_stat_block[6]),
        .stat_active (part_stat_active[6]),
        .stat_stall  (part_stat_stall[6]),
        .bist_start  (part_bist_start[6]),
        .bist_done   (part_bist_done[6]),
        .bist_fail   (part_bist_fail[6]),
        .bist_fail_sram (part_bist_fail_sram[6]),
        .part_id     (3'd6),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[15:14]),
        .scan_out    (scan_out[15:14])
    );

    ser_lane u_lane_6 (
        .clk       (clk),
        .rst_n     (part_rst_n[6]),
        .cov_valid (cov_valid[6]),
        .cov_ready (cov_ready[6]),
        .cov_data  (cov_data[6]),
        .cov_last  (cov_last[6]),
        .cov_blank (cov_blank[6]),
        .ser_p     (ser_p[6]),
        .ser_n     (ser_n[6])
    );

    rast_part u_part_7 (
        .clk         (core_clk),
        .rst_n       (part_rst_n[7]),
        .tri_valid   (part_tri_valid[7]),
        .tri_ready   (part_tri_ready[7]),
        .tri_data    (column_tri_data[3]),
        .cov_valid   (cov_valid[7]),
        .cov_ready   (cov_ready[7]),
        .cov_data    (cov_data[7]),
        .cov_last    (cov_last[7]),
        .cov_blank   (cov_blank[7]),
        .clk_en      (part_clk_en[7]),
        .busy        (part_busy[7]),
        .stat_block  (part_stat_block[7]),
        .stat_active (part_stat_active[7]),
        .stat_stall  (part_stat_stall[7]),
        .bist_start  (part_bist_start[7]),
        .bist_done   (part_bist_done[7]),
        .bist_fail   (part_bist_fail[7]),
        .bist_fail_sram (part_bist_fail_sram[7]),
        .part_id     (3'd7),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in[17:16]),
        .scan_out    (scan_out[17:16])
    );

    ser_lane u_lane_7 (
        .clk       (clk),
        .rst_n     (part_rst_n[7]),
        .cov_valid (cov_valid[7]),
        .cov_ready (cov_ready[7]),
        .cov_data  (cov_data[7]),
        .cov_last  (cov_last[7]),
        .cov_blank (cov_blank[7]),
        .ser_p     (ser_p[7]),
        .ser_n     (ser_n[7])
    );

endmodule
