// Behavioral model of the kit's 64x64 two-port register file, pins as in its LEF and Liberty

// Writes set only the bits whose wmask_in bit is 1. rdata_out holds its value
// while ren_in is low. A read and a write of the same address in one cycle
// return an undefined word, and the write still lands. The array has no
// reset and starts undefined.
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

    logic [63:0] memory [64];

    always_ff @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // The collision check assumes that rclk and wclk are one clock
    always_ff @(posedge rclk) begin
        if (ren_in) begin
            if (wen_in && waddr_in == raddr_in) begin
                rdata_out <= 'x;
            end else begin
                rdata_out <= memory[raddr_in];
            end
        end
    end

endmodule
