// List controller alone, for mutant 102: its item kind and buffer count only while item_valid is high

module list_out (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               flush,

    input  logic               head_valid,
    input  logic               head_close,
    input  logic [95:0]        head_tri,
    output logic               pop,

    output logic [1:0]         list_ce,
    output logic [1:0]         list_we,
    output logic [1:0][7:0]    list_addr,
    output logic [127:0]       list_write_data,
    input  logic [1:0][127:0]  list_read_data,

    output logic               item_valid,
    input  logic               item_ready,
    output logic [2:0]         item_kind_buf,
    output logic [95:0]        item_tri,

    output logic               holds_tri,
    output logic               busy
);

    logic [1:0]        ce;
    logic [1:0][7:0]   addr;
    logic [127:0]      write_data;
    logic [1:0]        item_kind;
    logic              item_buf;

    list_ctl u_list_ctl (
        .clk             (clk),
        .rst_n           (rst_n),
        .flush           (flush),
        .head_valid      (head_valid),
        .head_close      (head_close),
        .head_tri        (head_tri),
        .pop             (pop),
        .list_ce         (ce),
        .list_we         (list_we),
        .list_addr       (addr),
        .list_write_data (write_data),
        .list_read_data  (list_read_data),
        .item_valid      (item_valid),
        .item_ready      (item_ready),
        .item_kind       (item_kind),
        .item_buf        (item_buf),
        .item_tri        (item_tri),
        .holds_tri       (holds_tri),
        .busy            (busy)
    );

    // MBIST starts only on an idle partition (STATUS.CORE_IDLE), so the
    // list controller holds nothing when flush is high
    always_comb begin
        if (flush)
            assume (!busy);
    end

    // The list SRAM ignores its address unless enabled, and its data unless written
    always_comb begin
        list_ce = ce;
        for (int l = 0; l < 2; l++)
            list_addr[l] = ce[l] ? addr[l] : '0;
        list_write_data = (list_we != 2'b00) ? write_data : '0;
    end

    assign item_kind_buf = item_valid ? {item_kind, item_buf} : 3'd0;

endmodule
