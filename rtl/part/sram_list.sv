// Triangle list SRAM with the MBIST access mux

module sram_list (
    input  logic         clk,

    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [127:0] write_data,
    output logic [127:0] read_data,

    input  logic         bist_mode,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic [127:0] bist_write_data
);

    logic         ram_ce;
    logic         ram_we;
    logic [7:0]   ram_addr;
    logic [127:0] ram_wd;

    // The macro's typical-only view gives 218 ps from clock to read data and
    // 50 ps setup. The users drive every pin from registers through a few
    // gates and this mux, and register the read data in the next cycle behind
    // no more than two selects.
    assign ram_ce   = bist_mode ? bist_ce         : ce;
    assign ram_we   = bist_mode ? bist_we         : we;
    assign ram_addr = bist_mode ? bist_addr       : addr;
    assign ram_wd   = bist_mode ? bist_write_data : write_data;

    fakeram_256x128 u_ram (
        .clk     (clk),
        .ce_in   (ram_ce),
        .we_in   (ram_we),
        .addr_in (ram_addr),
        .wd_in   (ram_wd),
        .rd_out  (read_data)
    );

endmodule
