// The partition's SRAMs for a miter, with read data from a register that the
// proof leaves free. Both sides must then access them in the same cycles,
// and a register that toggles on each access holds the count.

module fakeram_256x128 (
    input  logic         clk,
    input  logic         ce_in,
    input  logic         we_in,
    input  logic [7:0]   addr_in,
    input  logic [127:0] wd_in,
    output logic [127:0] rd_out
);

    logic [127:0] read_word;
    logic         accessed;

    always_ff @(posedge clk) begin
        read_word <= read_word;
        if (ce_in)
            accessed <= !accessed;
    end

    assign rd_out = read_word;

endmodule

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

    logic [63:0] read_word;
    logic        accessed;

    always_ff @(posedge rclk) begin
        read_word <= read_word;
        if (ren_in || wen_in)
            accessed <= !accessed;
    end

    assign rdata_out = read_word;

endmodule
