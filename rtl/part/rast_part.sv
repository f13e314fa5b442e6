// Rasterizer partition. Triangles enter a FIFO, are stored in ping-pong lists
// and are read back through setup, the block walker and the pixel tester into
// two coverage buffers, which stream finished tiles to the serializer lane.
// Everything runs on the root-gated clock. MBIST takes all four SRAMs, and
// afterwards the partition restarts empty and clears its coverage buffers.

module rast_part #(
    parameter int BLOCK_COLS = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        tri_valid,
    output logic        tri_ready,
    input  logic [97:0] tri_data,

    output logic        cov_valid,
    input  logic        cov_ready,
    output logic [63:0] cov_data,
    output logic        cov_last,
    output logic        cov_blank,

    input  logic        clk_en,
    output logic        busy,
    output logic        stat_block,
    output logic        stat_active,
    output logic        stat_stall,
    input  logic        bist_start,
    output logic        bist_done,
    output logic        bist_fail,
    output logic [3:0]  bist_fail_sram,
    input  logic [2:0]  part_id,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [1:0]  scan_in,
    output logic [1:0]  scan_out
);

    localparam int COL_BITS = $clog2(64 / BLOCK_COLS);

    logic gclk;
    logic clearing;
    logic mbist_running;

    // Root clock gate
    // bist_start also opens the gate, so that a start pulse reaches a
    // partition whose clk_en is low. The gate stays open for one cycle after
    // reset, the clear and MBIST (settle), so that busy and tri_ready take
    // their idle values before a low clk_en stops the clock.
    logic root_enable;
    logic settle;

    assign root_enable = clk_en || !rst_n || clearing || mbist_running || settle || bist_start;

    always_ff @(posedge gclk) begin
        settle <= !rst_n || clearing || mbist_running;
    end

    clk_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (test_mode || scan_en),
        .gated_clk   (gclk)
    );

    // Input FIFO
    logic        head_valid;
    logic        head_close;
    logic [95:0] head_tri;
    logic        head_pop;
    logic        fifo_not_empty;
    logic        fifo_ready;

    tri_in u_tri_in (
        .clk        (gclk),
        .rst_n      (rst_n),
        .flush      (mbist_running),
        .hold_ready (clearing || mbist_running),
        .tri_valid  (tri_valid),
        .tri_data   (tri_data),
        .tri_ready  (fifo_ready),
        .head_valid (head_valid),
        .head_close (head_close),
        .head_tri   (head_tri),
        .pop        (head_pop),
        .not_empty  (fifo_not_empty)
    );

    // Triangle lists
    logic [1:0]        list_ce;
    logic [1:0]        list_we;
    logic [1:0][7:0]   list_addr;
    logic [127:0]      list_write_data;
    logic [1:0][127:0] list_read_data;

    logic        item_valid;
    logic        item_ready;
    logic [1:0]  item_kind;
    logic        item_buf;
    logic [95:0] item_tri;
    logic        list_holds_tri;
    logic        list_busy;

    list_ctl u_list_ctl (
        .clk             (gclk),
        .rst_n           (rst_n),
        .flush           (mbist_running),
        .head_valid      (head_valid),
        .head_close      (head_close),
        .head_tri        (head_tri),
        .pop             (head_pop),
        .list_ce         (list_ce),
        .list_we         (list_we),
        .list_addr       (list_addr),
        .list_write_data (list_write_data),
        .list_read_data  (list_read_data),
        .item_valid      (item_valid),
        .item_ready      (item_ready),
        .item_kind       (item_kind),
        .item_buf        (item_buf),
        .item_tri        (item_tri),
        .holds_tri       (list_holds_tri),
        .busy            (list_busy)
    );

    // MBIST
    logic         bist_list_ce;
    logic         bist_list_we;
    logic [7:0]   bist_addr;
    logic [127:0] bist_list_write_data;
    logic         bist_cov_read_en;
    logic         bist_cov_write_en;
    logic [63:0]  bist_cov_write_data;
    logic [1:0][63:0] cov_read_data;

    mbist u_mbist (
        .clk             (gclk),
        .rst_n           (rst_n),
        .bist_start      (bist_start),
        .running         (mbist_running),
        .bist_done       (bist_done),
        .bist_fail       (bist_fail),
        .bist_fail_sram  (bist_fail_sram),
        .list_ce         (bist_list_ce),
        .list_we         (bist_list_we),
        .addr            (bist_addr),
        .list_write_data (bist_list_write_data),
        .list_read_data  (list_read_data),
        .cov_read_en     (bist_cov_read_en),
        .cov_write_en    (bist_cov_write_en),
        .cov_write_data  (bist_cov_write_data),
        .cov_read_data   (cov_read_data)
    );

    // List SRAMs
    for (genvar l = 0; l < 2; l++) begin : g_list
        sram_list u_sram (
            .clk             (gclk),
            .ce              (list_ce[l]),
            .we              (list_we[l]),
            .addr            (list_addr[l]),
            .write_data      (list_write_data),
            .read_data       (list_read_data[l]),
            .bist_mode       (mbist_running),
            .bist_ce         (bist_list_ce),
            .bist_we         (bist_list_we),
            .bist_addr       (bist_addr),
            .bist_write_data (bist_list_write_data)
        );
    end

    // Setup, walker and tester
    logic                      setup_valid;
    logic                      setup_ready;
    logic [1:0]                setup_kind;
    logic                      setup_buf;
    logic                      setup_empty;
    logic [COL_BITS-1:0]       setup_col_lo;
    logic [COL_BITS-1:0]       setup_col_hi;
    logic [2:0]                setup_row_lo;
    logic [2:0]                setup_row_hi;
    logic [2:0][16:0]          setup_a;
    logic [2:0][16:0]          setup_b;
    logic [2:0][30:0]          setup_e;
    logic                      setup_active;

    tri_setup #(.BLOCK_COLS(BLOCK_COLS)) u_tri_setup (
        .clk          (gclk),
        .rst_n        (rst_n),
        .part_id      (part_id),
        .item_valid   (item_valid),
        .item_ready   (item_ready),
        .item_kind    (item_kind),
        .item_buf     (item_buf),
        .item_tri     (item_tri),
        .setup_valid  (setup_valid),
        .setup_ready  (setup_ready),
        .setup_kind   (setup_kind),
        .setup_buf    (setup_buf),
        .setup_empty  (setup_empty),
        .setup_col_lo (setup_col_lo),
        .setup_col_hi (setup_col_hi),
        .setup_row_lo (setup_row_lo),
        .setup_row_hi (setup_row_hi),
        .setup_a      (setup_a),
        .setup_b      (setup_b),
        .setup_e      (setup_e),
        .setup_active (setup_active)
    );

    logic [1:0]                buf_busy;
    logic [1:0]                claim;
    logic                      blk_valid;
    logic                      blk_buf;
    logic [COL_BITS-1:0]       blk_col;
    logic [2:0]                blk_row;
    logic [2:0][19:0]          blk_value;
    logic [2:0][16:0]          blk_a;
    logic [2:0][16:0]          blk_b;
    logic                      blk_tok_valid;
    logic [1:0]                blk_tok_kind;
    logic                      blk_pulse;
    logic                      dp_active;

    walker #(.BLOCK_COLS(BLOCK_COLS)) u_walker (
        .clk           (gclk),
        .rst_n         (rst_n),
        .setup_valid   (setup_valid),
        .setup_ready   (setup_ready),
        .setup_kind    (setup_kind),
        .setup_buf     (setup_buf),
        .setup_empty   (setup_empty),
        .setup_col_lo  (setup_col_lo),
        .setup_col_hi  (setup_col_hi),
        .setup_row_lo  (setup_row_lo),
        .setup_row_hi  (setup_row_hi),
        .setup_a       (setup_a),
        .setup_b       (setup_b),
        .setup_e       (setup_e),
        .setup_active  (setup_active),
        .buf_busy      (buf_busy),
        .claim         (claim),
        .blk_valid     (blk_valid),
        .blk_buf       (blk_buf),
        .blk_col       (blk_col),
        .blk_row       (blk_row),
        .blk_value     (blk_value),
        .blk_a         (blk_a),
        .blk_b         (blk_b),
        .blk_tok_valid (blk_tok_valid),
        .blk_tok_kind  (blk_tok_kind),
        .blk_pulse     (blk_pulse),
        .dp_active     (dp_active)
    );

    logic        wr_en;
    logic        wr_buf;
    logic [5:0]  wr_addr;
    logic [63:0] wr_mask;
    logic        tok_valid;
    logic [1:0]  tok_kind;
    logic        tok_buf;

    tester #(.BLOCK_COLS(BLOCK_COLS)) u_tester (
        .clk           (gclk),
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

    // Coverage buffers
    logic [1:0]       cov_ram_read_en;
    logic [5:0]       cov_ram_read_addr;
    logic [1:0]       cov_ram_write_en;
    logic [1:0][5:0]  cov_ram_write_addr;
    logic [1:0][63:0] cov_ram_write_data;
    logic [1:0][63:0] cov_ram_write_mask;

    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_blank;
    logic        beat_tag;
    logic        stream_room;
    logic        blank_done;
    logic        blank_tag;
    logic        stream_busy;
    logic        stream_valid;

    cov_buf u_cov_buf (
        .clk            (gclk),
        .rst_n          (rst_n),
        .flush          (mbist_running),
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
        .ram_read_en    (cov_ram_read_en),
        .ram_read_addr  (cov_ram_read_addr),
        .ram_read_data  (cov_read_data),
        .ram_write_en   (cov_ram_write_en),
        .ram_write_addr (cov_ram_write_addr),
        .ram_write_data (cov_ram_write_data),
        .ram_write_mask (cov_ram_write_mask),
        .beat_valid     (beat_valid),
        .beat_data      (beat_data),
        .beat_last      (beat_last),
        .beat_blank     (beat_blank),
        .beat_tag       (beat_tag),
        .room           (stream_room),
        .blank_done     (blank_done),
        .blank_tag      (blank_tag)
    );

    for (genvar b = 0; b < 2; b++) begin : g_cov
        sram_cov u_sram (
            .clk             (gclk),
            .read_en         (cov_ram_read_en[b]),
            .read_addr       (cov_ram_read_addr),
            .read_data       (cov_read_data[b]),
            .write_en        (cov_ram_write_en[b]),
            .write_addr      (cov_ram_write_addr[b]),
            .write_data      (cov_ram_write_data[b]),
            .write_mask      (cov_ram_write_mask[b]),
            .bist_mode       (mbist_running),
            .bist_read_en    (bist_cov_read_en),
            .bist_write_en   (bist_cov_write_en),
            .bist_addr       (bist_addr[5:0]),
            .bist_write_data (bist_cov_write_data)
        );
    end

    // Coverage link
    stream_out u_stream_out (
        .clk        (gclk),
        .rst_n      (rst_n),
        .flush      (mbist_running),
        .beat_valid (beat_valid),
        .beat_data  (beat_data),
        .beat_last  (beat_last),
        .beat_blank (beat_blank),
        .beat_tag   (beat_tag),
        .room       (stream_room),
        .cov_valid  (stream_valid),
        .cov_ready  (cov_ready),
        .cov_data   (cov_data),
        .cov_last   (cov_last),
        .cov_blank  (cov_blank),
        .blank_done (blank_done),
        .blank_tag  (blank_tag),
        .busy       (stream_busy)
    );

    // Tokens between the list output and the write stage
    logic [3:0] tokens_in_flight;
    logic       token_out;

    assign token_out = item_valid && item_ready && (item_kind != 2'd0);

    always_ff @(posedge gclk) begin
        if (!rst_n || mbist_running) begin
            tokens_in_flight <= '0;
        end else begin
            tokens_in_flight <= tokens_in_flight + {3'd0, token_out} - {3'd0, tok_valid};
        end
    end

    // Busy and statistics
    logic busy_q;

    always_ff @(posedge gclk) begin
        if (!rst_n) begin
            busy_q <= 1'b1;
            stat_block <= 1'b0;
            stat_active <= 1'b0;
            stat_stall <= 1'b0;
        end else begin
            busy_q <= clearing || mbist_running || fifo_not_empty || list_busy || dp_active
                 || (tokens_in_flight != 0) || (buf_busy != 0) || stream_busy;
            stat_block <= blk_pulse;
            stat_active <= list_holds_tri || dp_active;
            stat_stall <= stream_valid && !cov_ready;
        end
    end

    // Port outputs
    // These come straight from registers, which take their reset levels at the
    // first clock edge of rst_n. Gating them with rst_n would put the reset
    // input on a combinational path to the lane and the spine.
    assign tri_ready = fifo_ready;
    assign cov_valid = stream_valid;
    assign busy = busy_q;

    // Scan chains are stitched in the layout flow
    assign scan_out = 2'b00;

endmodule
