// Behavioral model of the kit's 256x128 single-port SRAM, pins as in its LEF and Liberty

// One port, so a cycle either reads or writes. A read returns the word on
// rd_out after the clock edge. A write cycle leaves rd_out undefined, and
// rd_out holds its value while ce_in is low. The array has no reset and
// starts undefined.
module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic [127:0] memory [256];

    always_ff @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                memory[addr_in] <= wd_in;
                rd_out <= 'x;
            end else begin
                rd_out <= memory[addr_in];
            end
        end
    end

endmodule
