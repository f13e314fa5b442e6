// Behavioral model of the kit's 64x64 two-port register file, pins as in its LEF and Liberty

// Writes set only the bits whose wmask_in bit is 1. rdata_out holds its value
// while ren_in is low. A read and a write of the same address in one cycle
// return an undefined word, and the write still lands. The array has no
// reset and starts undefined. The faults of sram_fault_pkg are off unless a
// testbench run turns them on.
module fakeregfile_64x64 (
    input  logic        rclk,
    input  logic        ren_in,
    input  logic [5:0]  raddr_in,
    output logic [63:0] rdata_out,
    input  logic        wclk,
    input  logic        wen_in,
    input  logic [5:0]  waddr_in,
    input  logic [63:0] wdata_in,
    input  logic [63:0] wmask_in
);

    import sram_fault_pkg::*;

    logic [63:0] memory [64];

    int part = -1;

    initial part = part_of($sformatf("%m"));

    always_ff @(posedge wclk) begin
        logic [63:0] word;
        if (wen_in) begin
            word = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
            if (fault_on(FAULT_TRANSITION, MEMORY_COV, part) && int'(waddr_in) == fault_address
                && memory[waddr_in][fault_bit] === 1'b1)
                word[fault_bit] = 1'b1;
            memory[waddr_in] <= word;

            // Coupling into the word below
            if (fault_on(FAULT_COUPLING, MEMORY_COV, part) && int'(waddr_in) == fault_address && waddr_in != 6'd0
                && word[fault_bit] && !memory[waddr_in][fault_bit])
                memory[waddr_in - 6'd1][fault_bit] <= 1'b1;
        end
    end

    // The collision check assumes that rclk and wclk are one clock
    always_ff @(posedge rclk) begin
        logic [63:0] word;
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= 'x;
            end else begin
                word = memory[raddr_in];
                if (fault_on(FAULT_STUCK, MEMORY_COV, part) && int'(raddr_in) == fault_address)
                    word[fault_bit] = fault_value;
                rdata_out <= word;
            end
        end
    end

endmodule
