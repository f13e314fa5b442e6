// Drop counters, sticky errors and per-partition counters in the clk domain,
// with the hold copy that the APB side reads after each refresh handshake.
// The hold copy has no reset and loads only on a refresh, so its outputs
// never change while the APB side may be sampling them, core reset included.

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

    input  logic                  refresh,
    output logic [3:0]            hold_error,
    output logic [4:0][31:0]      hold_drop,
    output logic [7:0][2:0][31:0] hold_part,
    output logic [20:0]           hold_status
);

    // sticky errors
    logic [3:0] error;

    always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
            error <= 4'd0;
        end else if (count_oversize || count_die || orphan || bad_kind) begin
            error <= error | {bad_kind, orphan, count_die, count_oversize};
        end
    end

    // binning counters: oversize, die, orphan, culled, triangles
    logic [4:0][31:0] drop;
    logic [4:0]       drop_event;
    logic [4:0][31:0] drop_step;

    assign drop_event = {count_triangle, count_culled, orphan, count_die, count_oversize};

    always_comb begin
        drop_step = '0;
        for (int index = 0; index < 5; index++) begin
            drop_step[index] = 32'd1;
        end
        drop_step[2] = {30'd0, orphan_count};
    end

    always_ff @(posedge clk) begin
        for (int index = 0; index < 5; index++) begin
            if (!rst_n || clear) begin
                drop[index] <= 32'd0;
            end else if (drop_event[index]) begin
                drop[index] <= drop[index] + drop_step[index];
            end
        end
    end

    // partition counters: blocks, active, stall
    logic [7:0][2:0][31:0] part;

    always_ff @(posedge clk) begin
        for (int p = 0; p < 8; p++) begin
            if (!rst_n || clear) begin
                part[p] <= '0;
            end else begin
                if (stat_block[p]) begin
                    part[p][0] <= part[p][0] + 32'd1;
                end
                if (stat_active[p]) begin
                    part[p][1] <= part[p][1] + 32'd1;
                end
                if (stat_stall[p]) begin
                    part[p][2] <= part[p][2] + 32'd1;
                end
            end
        end
    end

    // hold copy for the APB side
    always_ff @(posedge clk) begin
        if (refresh) begin
            hold_error <= error;
            hold_drop <= drop;
            hold_part <= part;
            hold_status <= status_core;
        end
    end

endmodule
