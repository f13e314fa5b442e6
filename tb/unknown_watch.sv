// Short bench runs with every partition's ports watched for unknowns after the power-up reset

`timescale 1ns/1ps

module unknown_watch;

    rast_tb bench ();

    localparam int PARTITIONS = 8;

    // The run stops here unless the bench finishes first
    real stop_ns = 1500.0;
    bit released = 1'b0;
    bit stopped = 1'b0;
    int unsigned watchers = 0;
    int unsigned unknown_cycles = 0;

    initial begin
        void'($value$plusargs("stop_ns=%f", stop_ns));
        @(posedge bench.rst_n);
        released = 1'b1;
    end

    function automatic string verdict();
        if (watchers != PARTITIONS)
            return $sformatf("UNKNOWN WATCH FAIL: %0d of %0d partitions watched", watchers, PARTITIONS);
        if (!released)
            return "UNKNOWN WATCH FAIL: rst_n never released";
        if (unknown_cycles != 0)
            return $sformatf("UNKNOWN WATCH FAIL: %0d partition cycles with an unknown port", unknown_cycles);
        return "UNKNOWN WATCH PASS";
    endfunction

    initial begin
        #(stop_ns);
        stopped = 1'b1;
        $display("stopped at %0.1f ns, bench %s", $realtime, bench.finished ? "finished" : "still running");
        if (verdict() != "UNKNOWN WATCH PASS")
            $error("%s", verdict());
        $display("%s", verdict());
        $finish;
    end

    final
        if (!stopped)
            $display("%s", verdict());

endmodule

// Bound into every partition. Straps and inputs are watched from the release
// of the bench's rst_n on, outputs while the partition itself is out of reset.
module unknown_watch_part (
    input logic       clk,
    input logic       rst_n,
    input logic [2:0] part_id,
    input logic       clk_en,
    input logic       tri_valid,
    input logic       cov_ready,
    input logic       bist_start,
    input logic       tri_ready,
    input logic       busy,
    input logic       cov_valid,
    input logic       cov_last,
    input logic       cov_blank,
    input logic       stat_block,
    input logic       stat_active,
    input logic       stat_stall,
    input logic       bist_done,
    input logic       bist_fail
);

    localparam int PORTS = 16;
    localparam string NAMES [PORTS] = '{"rst_n", "part_id", "clk_en", "tri_valid", "cov_ready", "bist_start",
                                        "tri_ready", "busy", "cov_valid", "cov_last", "cov_blank", "stat_block",
                                        "stat_active", "stat_stall", "bist_done", "bist_fail"};

    logic [PORTS-1:0] unknown;
    bit [PORTS-1:0] reported = '0;

    initial unknown_watch.watchers++;

    // cov_last and cov_blank count only with cov_valid high
    always_comb begin
        unknown[0] = $isunknown(rst_n);
        unknown[1] = $isunknown(part_id);
        unknown[2] = $isunknown(clk_en);
        unknown[3] = $isunknown(tri_valid);
        unknown[4] = $isunknown(cov_ready);
        unknown[5] = $isunknown(bist_start);
        unknown[6] = rst_n === 1'b1 && $isunknown(tri_ready);
        unknown[7] = rst_n === 1'b1 && $isunknown(busy);
        unknown[8] = rst_n === 1'b1 && $isunknown(cov_valid);
        unknown[9] = rst_n === 1'b1 && cov_valid !== 1'b0 && $isunknown(cov_last);
        unknown[10] = rst_n === 1'b1 && cov_valid !== 1'b0 && $isunknown(cov_blank);
        unknown[11] = rst_n === 1'b1 && $isunknown(stat_block);
        unknown[12] = rst_n === 1'b1 && $isunknown(stat_active);
        unknown[13] = rst_n === 1'b1 && $isunknown(stat_stall);
        unknown[14] = rst_n === 1'b1 && $isunknown(bist_done);
        unknown[15] = rst_n === 1'b1 && $isunknown(bist_fail);
    end

    always @(negedge clk) begin
        if (unknown_watch.released && unknown != '0) begin
            unknown_watch.unknown_cycles++;
            for (int port = 0; port < PORTS; port++) begin
                if (unknown[port] && !reported[port]) begin
                    reported[port] = 1'b1;
                    $display("unknown %s at %0.3f ns in %m", NAMES[port], $realtime);
                end
            end
        end
    end

endmodule

bind rast_part unknown_watch_part watch (.*);
