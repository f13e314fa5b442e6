// Drop counters, sticky errors and per-partition counters in the clk domain,
// with the hold copy that the APB side reads after each refresh handshake.
// Every register here loads only on its own event, so synthesis puts each
// counter and the hold copy behind a clock gate that stays shut while the
// core is idle.

module perf (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  clear,

    input  logic                  count_oversize,
    input  logic                  count_die,
    input  logic                  orphan,
    input  logic [1:0]            orphan_count,
    input  logic                  count_culled,
    input  logic                  count_triangle,
    input  logic                  bad_kind,

    input  logic [7:0]            stat_block,
    input  logic [7:0]            stat_active,
    input  logic [7:0]            stat_stall,

    input  logic [20:0]           status_core,
    input  logic [31:0]           bist_fail_sram,
    input  logic                  bist_fail_sram_load,

    input  logic                  refresh,
    output logic                  snapshot_stale,
    output logic [3:0]            hold_error,
    output logic [4:0][31:0]      hold_drop,
    output logic [7:0][2:0][31:0] hold_part,
    output logic [20:0]           hold_status,
    output logic [31:0]           hold_fail_sram
);

    // CLEAR takes effect one cycle late
    // The clear strobe comes from the pclk request payload, whose crossing
    // exception leaves it untimed, and synthesis gates no register behind an
    // untimed clear. The registers are therefore cleared from a clk copy one
    // cycle later. In that cycle they still hold their old count, so every
    // reader sees zero instead, and an event of that cycle counts from zero.
    // The result is the same, cycle for cycle, as a clear in the strobe cycle.
    logic cleared;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cleared <= 1'b0;
        end else begin
            cleared <= clear;
        end
    end

    // sticky errors
    logic [3:0] error;
    logic [3:0] error_seen;
    logic [3:0] error_new;

    assign error_seen = cleared ? 4'd0 : error;
    assign error_new = {bad_kind, orphan, count_die, count_oversize};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            error <= 4'd0;
        end else if (cleared || error_new != 4'd0) begin
            error <= error_seen | error_new;
        end
    end

    // binning counters: oversize, die, orphan, culled, triangles
    logic [4:0][31:0] drop;
    logic [4:0][31:0] drop_seen;
    logic [4:0]       drop_event;
    logic [4:0][31:0] drop_step;

    assign drop_event = {count_triangle, count_culled, orphan, count_die, count_oversize};

    always_comb begin
        for (int index = 0; index < 5; index++) begin
            drop_step[index] = drop_event[index] ? 32'd1 : 32'd0;
            drop_seen[index] = cleared ? 32'd0 : drop[index];
        end
        drop_step[2] = orphan ? {30'd0, orphan_count} : 32'd0;
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 5; index++) begin
            if (!rst_n) begin
                drop[index] <= 32'd0;
            end else if (cleared || drop_event[index]) begin
                drop[index] <= cleared ? drop_step[index] : drop[index] + drop_step[index];
            end
        end
    end

    // partition counters: blocks, active, stall
    logic [7:0][2:0][31:0] part;
    logic [7:0][2:0][31:0] part_seen;
    logic [7:0][2:0]       part_event;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            part_event[p] = {stat_stall[p], stat_active[p], stat_block[p]};
            for (int counter = 0; counter < 3; counter++) begin
                part_seen[p][counter] = cleared ? 32'd0 : part[p][counter];
            end
        end
    end

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            for (int counter = 0; counter < 3; counter++) begin
                if (!rst_n) begin
                    part[p][counter] <= 32'd0;
                end else if (cleared || part_event[p][counter]) begin
                    part[p][counter] <= cleared ? {31'd0, part_event[p][counter]} : part[p][counter] + 32'd1;
                end
            end
        end
    end

    // hold copy for the APB side
    // It has no reset and loads only on a refresh, so its outputs never change
    // while the APB side may be sampling them, core reset included.
    always_ff @(posedge clk) begin
        if (refresh) begin
            hold_error <= error_seen;
            hold_drop <= drop_seen;
            hold_part <= part_seen;
            hold_status <= status_core;
            hold_fail_sram <= bist_fail_sram;
        end
    end

    // snapshot staleness
    // The snapshot_stale flag is set by any change of a counter, ERROR, a
    // core STATUS bit or BIST_FAIL_SRAM and cleared by the refresh that copies
    // it, so the APB side refreshes only while it reads stale and an idle core
    // can stay stopped. Every register above loads on its own event only, so a
    // change is known from the events, and bist_ctl flags each load of
    // BIST_FAIL_SRAM. STATUS is compared with its value of the last cycle,
    // because its bits come from many units.
    logic [20:0] status_last;
    logic        counter_change;
    logic        error_change;
    logic        status_change;

    always_ff @(posedge clk) begin
        if (!rst_n || status_last != status_core) begin
            status_last <= status_core;
        end
    end

    assign counter_change = cleared || (drop_event != 5'd0) || (part_event != '0);
    assign error_change = (error_new & ~error) != 4'd0;
    assign status_change = (status_core != status_last);

    // The hold copy has no reset and still holds values from before a core
    // reset, so the flag comes out of reset set
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snapshot_stale <= 1'b1;
        end else if (counter_change || error_change || status_change || bist_fail_sram_load) begin
            snapshot_stale <= 1'b1;
        end else if (refresh) begin
            snapshot_stale <= 1'b0;
        end
    end

endmodule
