// Two coverage buffers, one filled by the tester while the other streams.
// Writes OR ones into a word through the bit write mask. A tile-end token
// queues its buffer for streaming, which reads one word a cycle and writes
// zeros into the same word a cycle later.

module cov_buf (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              flush,

    input  logic              wr_en,
    input  logic              wr_buf,
    input  logic [5:0]        wr_addr,
    input  logic [63:0]       wr_mask,
    input  logic              tok_valid,
    input  logic [1:0]        tok_kind,
    input  logic              tok_buf,

    input  logic [1:0]        claim,
    output logic [1:0]        buf_busy,
    output logic              clearing,

    output logic [1:0]        ram_read_en,
    output logic [5:0]        ram_read_addr,
    input  logic [1:0][63:0]  ram_read_data,
    output logic [1:0]        ram_write_en,
    output logic [1:0][5:0]   ram_write_addr,
    output logic [1:0][63:0]  ram_write_data,
    output logic [1:0][63:0]  ram_write_mask,

    output logic              beat_valid,
    output logic [63:0]       beat_data,
    output logic              beat_last,
    output logic              beat_blank,
    output logic              beat_tag,
    input  logic              room,
    input  logic              blank_done,
    input  logic              blank_tag
);

    localparam logic [1:0] KIND_TILE_END = 2'd1;

    logic [5:0] clear_ptr;
    logic [1:0] owned;
    logic [1:0] dirty;
    logic [1:0] ended;
    logic       stream_sel;
    logic [5:0] read_ptr;
    logic       clear_valid;
    logic       clear_sel;
    logic [5:0] clear_addr;
    logic       beat_sel;

    logic       mask_nonzero;
    logic [1:0] cov_write;
    logic [1:0] clear_write;
    logic       stream_go;
    logic       issue_read;
    logic       issue_blank;
    logic       tile_done;

    // Coverage writes
    assign mask_nonzero = (wr_mask != 64'd0);

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            cov_write[b] = wr_en && (wr_buf == 1'(b)) && mask_nonzero;
            clear_write[b] = (clearing && rst_n) || (clear_valid && clear_sel == 1'(b));
            ram_write_en[b] = cov_write[b] || clear_write[b];
            if (clearing) begin
                ram_write_addr[b] = clear_ptr;
            end else if (clear_valid && clear_sel == 1'(b)) begin
                ram_write_addr[b] = clear_addr;
            end else begin
                ram_write_addr[b] = wr_addr;
            end
            ram_write_data[b] = clear_write[b] ? 64'd0 : '1;
            ram_write_mask[b] = clear_write[b] ? '1 : wr_mask;
        end
    end

    // Stream side
    // A buffer with no nonzero write since its claim goes out as a single
    // blank beat, and its SRAM stays idle.
    assign stream_go = ended[stream_sel] && room && !clearing;
    assign issue_read = stream_go && dirty[stream_sel];
    assign issue_blank = stream_go && !dirty[stream_sel];
    assign tile_done = issue_blank || (issue_read && read_ptr == 6'd63);

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            ram_read_en[b] = issue_read && (stream_sel == 1'(b));
        end
    end
    assign ram_read_addr = read_ptr;

    // Initial clear
    // After reset and after MBIST both buffers are cleared in 64 cycles.
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            clearing <= 1'b1;
            clear_ptr <= '0;
        end else if (clearing) begin
            clear_ptr <= clear_ptr + 6'd1;
            if (clear_ptr == 6'd63) begin
                clearing <= 1'b0;
            end
        end
    end

    // Buffer ownership
    // A buffer is taken by the walker's claim and given back when the clear of
    // its word 63 lands or when its blank beat is accepted.
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            owned <= '0;
            dirty <= '0;
            ended <= '0;
        end else begin
            for (int b = 0; b < 2; b++) begin
                if (claim[b]) begin
                    owned[b] <= 1'b1;
                end else if ((clear_valid && clear_sel == 1'(b) && clear_addr == 6'd63)
                             || (blank_done && blank_tag == 1'(b))) begin
                    owned[b] <= 1'b0;
                end

                if (claim[b]) begin
                    dirty[b] <= 1'b0;
                end else if (cov_write[b]) begin
                    dirty[b] <= 1'b1;
                end

                if (tok_valid && tok_kind == KIND_TILE_END && tok_buf == 1'(b)) begin
                    ended[b] <= 1'b1;
                end else if (tile_done && stream_sel == 1'(b)) begin
                    ended[b] <= 1'b0;
                end
            end
        end
    end

    assign buf_busy = owned | {2{clearing}};

    // Read and clear pipeline
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            stream_sel <= 1'b0;
            read_ptr <= '0;
            clear_valid <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            if (tile_done) begin
                stream_sel <= !stream_sel;
            end
            if (issue_read) begin
                read_ptr <= read_ptr + 6'd1;
            end
            clear_valid <= issue_read;
            beat_valid <= issue_read || issue_blank;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_read || issue_blank) begin
            clear_sel <= stream_sel;
            clear_addr <= read_ptr;
            beat_sel <= stream_sel;
            beat_blank <= issue_blank;
            beat_last <= tile_done;
        end
    end

    assign beat_tag = beat_sel;
    assign beat_data = beat_blank ? 64'd0 : ram_read_data[beat_sel];

    // Ownership protocol checks
    always_ff @(posedge clk) begin
        if (rst_n && !flush) begin
            for (int b = 0; b < 2; b++) begin
                assert (!(cov_write[b] && clear_write[b]))
                    else $error("cov_buf: coverage write into buffer %0d while it clears", b);
                assert (!(claim[b] && buf_busy[b]))
                    else $error("cov_buf: claim of busy buffer %0d", b);
                assert (!(tok_valid && tok_kind == KIND_TILE_END && tok_buf == 1'(b) && ended[b]))
                    else $error("cov_buf: second tile-end for buffer %0d", b);
            end
        end
    end

endmodule
