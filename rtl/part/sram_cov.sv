// Coverage SRAM (two-port register file) with the MBIST access mux

module sram_cov (
    input  logic        clk,

    input  logic        read_en,
    input  logic [5:0]  read_addr,
    output logic [63:0] read_data,
    input  logic        write_en,
    input  logic [5:0]  write_addr,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,

    input  logic        bist_mode,
    input  logic        bist_read_en,
    input  logic        bist_write_en,
    input  logic [5:0]  bist_addr,
    input  logic [63:0] bist_write_data
);

    logic        ram_ren;
    logic [5:0]  ram_raddr;
    logic        ram_wen;
    logic [5:0]  ram_waddr;
    logic [63:0] ram_wdata;
    logic [63:0] ram_wmask;

    // The macro's typical-only view gives 218 ps from clock to read data and
    // 50 ps setup. The users drive every pin from registers through a few
    // gates and this mux, and register the read data in the next cycle behind
    // no more than two selects.
    assign ram_ren   = bist_mode ? bist_read_en    : read_en;
    assign ram_raddr = bist_mode ? bist_addr       : read_addr;
    assign ram_wen   = bist_mode ? bist_write_en   : write_en;
    assign ram_waddr = bist_mode ? bist_addr       : write_addr;
    assign ram_wdata = bist_mode ? bist_write_data : write_data;
    assign ram_wmask = bist_mode ? '1              : write_mask;

    fakeregfile_64x64 u_ram (
        .rclk      (clk),
        .ren_in    (ram_ren),
        .raddr_in  (ram_raddr),
        .rdata_out (read_data),
        .wclk      (clk),
        .wen_in    (ram_wen),
        .waddr_in  (ram_waddr),
        .wdata_in  (ram_wdata),
        .wmask_in  (ram_wmask)
    );

endmodule
