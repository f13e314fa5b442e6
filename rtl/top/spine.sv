// Registered spine. The triangle bus, clk_en and bist_start pass one register
// stage beside each partition column, so partition p (column p % 4) sees them
// after p % 4 + 1 stages, all with the same delay. Partition outputs come back
// through one register in their column stage and one in each stage nearer the
// binner. The partition reset is asserted with the rst_n pin and released
// through two registers behind the core reset, one at the spine root and one
// in the column stage.

module spine (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              reset_pin_n,
    input  logic              test_mode,

    input  logic [7:0]        tri_valid,
    input  logic [97:0]       tri_data,
    input  logic [7:0]        clk_en_request,
    input  logic              bist_start,

    output logic [7:0]        part_tri_valid,
    output logic [3:0][97:0]  column_tri_data,
    output logic [7:0]        part_clk_en,
    output logic [7:0]        part_bist_start,
    output logic [7:0]        part_rst_n,

    input  logic [7:0]        part_tri_ready,
    input  logic [7:0]        part_busy,
    input  logic [7:0]        part_stat_block,
    input  logic [7:0]        part_stat_active,
    input  logic [7:0]        part_stat_stall,
    input  logic [7:0]        part_bist_done,
    input  logic [7:0]        part_bist_fail,
    input  logic [7:0][3:0]   part_bist_fail_sram,

    output logic [7:0]        ready_seen,
    output logic [7:0]        busy_seen,
    output logic [7:0]        stat_block_seen,
    output logic [7:0]        stat_active_seen,
    output logic [7:0]        stat_stall_seen,
    output logic [7:0]        bist_done_seen,
    output logic [7:0]        bist_fail_seen,
    output logic [7:0][3:0]   bist_fail_sram_seen,

    output logic              beats_held,
    output logic              column_awake
);

    // forward stages
    logic [3:0][7:0]  stage_valid;
    logic [3:0][97:0] stage_data;
    logic [3:0][7:0]  stage_clk_en;
    logic [3:0]       stage_bist_start;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= '0;
            stage_clk_en <= '1;
            stage_bist_start <= '0;
        end else begin
            stage_valid[0] <= tri_valid;
            stage_clk_en[0] <= clk_en_request;
            stage_bist_start[0] <= bist_start;
            for (int column = 1; column < 4; column++) begin
                stage_valid[column] <= stage_valid[column - 1];
                stage_clk_en[column] <= stage_clk_en[column - 1];
                stage_bist_start[column] <= stage_bist_start[column - 1];
            end
        end
    end

    // Each data stage loads only for a beat that some column at or beyond it still needs
    always_ff @(posedge clk) begin
        if (tri_valid != 8'h00) begin
            stage_data[0] <= tri_data;
        end
        for (int column = 1; column < 4; column++) begin
            if ((stage_valid[column - 1] & column_at_or_beyond(column)) != 8'h00) begin
                stage_data[column] <= stage_data[column - 1];
            end
        end
    end

    function automatic logic [7:0] column_at_or_beyond(input int column);
        logic [7:0] mask;
        for (int p = 0; p < 8; p++) begin
            mask[p] = ((p % 4) >= column);
        end
        return mask;
    endfunction

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            part_tri_valid[p] = stage_valid[p % 4][p];
            part_clk_en[p] = stage_clk_en[p % 4][p];
            part_bist_start[p] = stage_bist_start[p % 4];
        end
        for (int column = 0; column < 4; column++) begin
            column_tri_data[column] = stage_data[column];
        end
    end

    // partition reset
    // Both stages clear at once from the rst_n pin, as the reset synchronizers
    // do, so the partitions and lanes are in reset from power-up on, before
    // any clock edge, and the release still follows the core reset by two
    // cycles. A reset taken from the core reset through a gate to every
    // partition would instead cross the die within one cycle.
    logic       reset_root;
    logic [3:0] reset_column;

    always_ff @(posedge clk or negedge reset_pin_n) begin
        if (!reset_pin_n) begin
            reset_root <= 1'b0;
            reset_column <= 4'h0;
        end else begin
            reset_root <= rst_n;
            reset_column <= {4{reset_root}};
        end
    end

    // Scan controls the partition resets directly, as it does the synchronizers
    always_comb begin
        for (int p = 0; p < 8; p++) begin
            part_rst_n[p] = test_mode ? rst_n : reset_column[p % 4];
        end
    end

    // Return stages
    // Each word loads only when it differs from the one behind it. That
    // changes no value, and it gives synthesis an enable to gate on, which
    // is low while the partitions sit idle.
    localparam int RETURN_BITS = 11;
    localparam logic [RETURN_BITS-1:0] RETURN_RESET = 11'b000_0000_0010;

    logic [RETURN_BITS-1:0]           return_stage [4][8];
    logic [7:0][RETURN_BITS-1:0]      from_part;

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            from_part[p] = {part_bist_fail_sram[p], part_bist_fail[p], part_bist_done[p], part_stat_stall[p],
                            part_stat_active[p], part_stat_block[p], part_busy[p], part_tri_ready[p]};
        end
    end

    for (genvar column = 0; column < 4; column++) begin : g_return
        for (genvar p = 0; p < 8; p++) begin : g_part
            if (p % 4 == column) begin : g_own
                always_ff @(posedge clk) begin
                    if (!rst_n) begin
                        return_stage[column][p] <= RETURN_RESET;
                    end else if (return_stage[column][p] != from_part[p]) begin
                        return_stage[column][p] <= from_part[p];
                    end
                end
            end else if (p % 4 > column) begin : g_pass
                always_ff @(posedge clk) begin
                    if (!rst_n) begin
                        return_stage[column][p] <= RETURN_RESET;
                    end else if (return_stage[column][p] != return_stage[column + 1][p]) begin
                        return_stage[column][p] <= return_stage[column + 1][p];
                    end
                end
            end else begin : g_unused
                assign return_stage[column][p] = RETURN_RESET;
            end
        end
    end

    always_comb begin
        for (int p = 0; p < 8; p++) begin
            {bist_fail_sram_seen[p], bist_fail_seen[p], bist_done_seen[p], stat_stall_seen[p],
             stat_active_seen[p], stat_block_seen[p], busy_seen[p], ready_seen[p]} = return_stage[0][p];
        end
    end

    assign beats_held = (stage_valid != '0);

    // Wake term of the top's clock gate, registered in each column so that
    // the far columns reach the gate within a cycle. It reads one cycle
    // late, which only keeps the gate open a cycle longer.
    logic [3:0] column_busy;

    always_ff @(posedge clk) begin
        for (int column = 0; column < 4; column++) begin
            column_busy[column] <= (stage_valid[column] != 8'h00) || (stage_clk_en[column] != 8'h00);
        end
    end

    assign column_awake = (column_busy != 4'h0);

endmodule
