// Behavioral model of the kit's 256x128 single-port SRAM, pins as in its LEF and Liberty

// One port, so a cycle either reads or writes. A read returns the word on
// rd_out after the clock edge. A write cycle leaves rd_out undefined, and
// rd_out holds its value while ce_in is low. The array has no reset and
// starts undefined. The faults of sram_fault_pkg are off unless a testbench
// run turns them on.
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    import sram_fault_pkg::*;

    logic [127:0] memory [256];

    int part = -1;

    initial part = part_of($sformatf("%m"));

    always_ff @(posedge clk) begin
        logic [127:0] word;
        if (ce_in) begin
            if (we_in) begin
                word = wd_in;
                if (fault_on(FAULT_TRANSITION, MEMORY_LIST, part) && int'(addr_in) == fault_address
                    && memory[addr_in][fault_bit] === 1'b1)
                    word[fault_bit] = 1'b1;
                memory[addr_in] <= word;
                rd_out <= 'x;

                // Coupling into the word below
                if (fault_on(FAULT_COUPLING, MEMORY_LIST, part) && int'(addr_in) == fault_address && addr_in != 8'd0
                    && wd_in[fault_bit] && !memory[addr_in][fault_bit])
                    memory[addr_in - 8'd1][fault_bit] <= 1'b1;
            end else begin
                word = memory[addr_in];
                if (fault_on(FAULT_STUCK, MEMORY_LIST, part) && int'(addr_in) == fault_address)
                    word[fault_bit] = fault_value;
                rd_out <= word;
            end
        end else if (fault_on(FAULT_NO_HOLD, MEMORY_LIST, part)) begin
            rd_out <= ~rd_out;
        end
    end

endmodule
