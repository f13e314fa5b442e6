// Tester and coverage buffers wired as in rast_part, with the coverage RAM's write pins shown only while it writes

module tester_cov (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              flush,

    input  logic              blk_valid,
    input  logic              blk_buf,
    input  logic [2:0]        blk_col,
    input  logic [2:0]        blk_row,
    input  logic [2:0][19:0]  blk_value,
    input  logic [2:0][16:0]  blk_a,
    input  logic [2:0][16:0]  blk_b,
    input  logic              blk_tok_valid,
    input  logic [1:0]        blk_tok_kind,

    input  logic [1:0]        claim,
    input  logic [1:0][63:0]  ram_read_data,
    input  logic              room,
    input  logic              blank_done,
    input  logic              blank_tag,

    output logic              tok_valid,
    output logic [1:0]        buf_busy,
    output logic              clearing,
    output logic [1:0]        ram_read_en,
    output logic [5:0]        ram_read_addr,
    output logic [1:0]        ram_write_en,
    output logic [1:0][5:0]   ram_write_addr,
    output logic [1:0][63:0]  ram_write_data,
    output logic [1:0][63:0]  ram_write_mask,
    output logic              beat_valid,
    output logic [63:0]       beat_data,
    output logic              beat_last,
    output logic              beat_blank,
    output logic              beat_tag
);

    logic        wr_en;
    logic        wr_buf;
    logic [5:0]  wr_addr;
    logic [63:0] wr_mask;
    logic [1:0]  tok_kind;
    logic        tok_buf;

    tester #(.BLOCK_COLS(8)) u_tester (
        .clk           (clk),
        .rst_n         (rst_n),
        .blk_valid     (blk_valid),
        .blk_buf       (blk_buf),
        .blk_col       (blk_col),
        .blk_row       (blk_row),
        .blk_value     (blk_value),
        .blk_a         (blk_a),
        .blk_b         (blk_b),
        .blk_tok_valid (blk_tok_valid),
        .blk_tok_kind  (blk_tok_kind),
        .wr_en         (wr_en),
        .wr_buf        (wr_buf),
        .wr_addr       (wr_addr),
        .wr_mask       (wr_mask),
        .tok_valid     (tok_valid),
        .tok_kind      (tok_kind),
        .tok_buf       (tok_buf)
    );

    logic [1:0][5:0]  write_addr;
    logic [1:0][63:0] write_data;
    logic [1:0][63:0] write_mask;

    cov_buf u_cov_buf (
        .clk            (clk),
        .rst_n          (rst_n),
        .flush          (flush),
        .wr_en          (wr_en),
        .wr_buf         (wr_buf),
        .wr_addr        (wr_addr),
        .wr_mask        (wr_mask),
        .tok_valid      (tok_valid),
        .tok_kind       (tok_kind),
        .tok_buf        (tok_buf),
        .claim          (claim),
        .buf_busy       (buf_busy),
        .clearing       (clearing),
        .ram_read_en    (ram_read_en),
        .ram_read_addr  (ram_read_addr),
        .ram_read_data  (ram_read_data),
        .ram_write_en   (ram_write_en),
        .ram_write_addr (write_addr),
        .ram_write_data (write_data),
        .ram_write_mask (write_mask),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .beat_blank     (beat_blank),
        .beat_tag       (beat_tag),
        .room           (room),
        .blank_done     (blank_done),
        .blank_tag      (blank_tag)
    );

    // The register file ignores address, data and mask while wen_in is low
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            ram_write_addr[b] = ram_write_en[b] ? write_addr[b] : '0;
            ram_write_data[b] = ram_write_en[b] ? write_data[b] : '0;
            ram_write_mask[b] = ram_write_en[b] ? write_mask[b] : '0;
        end
    end

endmodule
