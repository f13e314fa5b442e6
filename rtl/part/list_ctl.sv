// Ping-pong triangle lists and the item stream toward triangle setup.
// One list fills from the input FIFO while the other is read. A close ends the
// fill list with a tile-end token, and a list that reaches 256 triangles is
// handed on as a pass with a pass-end token and keeps its coverage buffer for
// the next list. Reads are issued only while the output skid is empty, so the
// two reads in flight always find room when item_ready falls.

module list_ctl (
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
    output logic [1:0]         item_kind,
    output logic               item_buf,
    output logic [95:0]        item_tri,

    output logic               holds_tri,
    output logic               busy
);

    localparam logic [1:0] KIND_TRI      = 2'd0;
    localparam logic [1:0] KIND_TILE_END = 2'd1;
    localparam logic [1:0] KIND_PASS_END = 2'd2;

    // Fill side
    logic             fill_sel;
    logic [7:0]       fill_count;
    logic             fill_buf;

    // Completed lists, read in the order they were completed
    logic [1:0]       queued;
    logic [1:0][8:0]  list_count;
    logic [1:0]       list_pass;
    logic [1:0]       list_buf;
    logic             read_sel;
    logic [8:0]       read_ptr;

    // Read in flight and output register with its skid
    logic             pend_valid;
    logic [1:0]       pend_kind;
    logic             pend_buf;
    logic             pend_sel;
    logic [98:0]      skid [2];
    logic [1:0]       skid_count;
    logic [9:0]       tri_total;

    logic             can_fill;
    logic             write_now;
    logic             close_now;
    logic             fill_done;
    logic             issue;
    logic             issue_token;
    logic             issue_read;
    logic [98:0]      incoming;
    logic             out_free;
    logic             item_taken;

    // Fill decisions
    assign can_fill = !queued[fill_sel];
    assign pop = head_valid && can_fill;
    assign write_now = pop && !head_close;
    assign close_now = pop && head_close;
    assign fill_done = close_now || (write_now && fill_count == 8'd255);

    // Read decisions
    assign issue = queued[read_sel] && (skid_count == 2'd0);
    assign issue_token = issue && (read_ptr == list_count[read_sel]);
    assign issue_read = issue && !issue_token;

    // SRAM pins
    // A list is never written and read in one cycle, because the fill side
    // only writes a list that is not queued.
    always_comb begin
        for (int l = 0; l < 2; l++) begin
            list_we[l] = write_now && (fill_sel == 1'(l));
            list_ce[l] = list_we[l] || (issue_read && (read_sel == 1'(l)));
            list_addr[l] = (queued[l] && read_sel == 1'(l)) ? read_ptr[7:0] : fill_count;
        end
    end
    assign list_write_data = {32'd0, head_tri};

    // Fill state
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            fill_sel <= 1'b0;
            fill_count <= '0;
            fill_buf <= 1'b0;
        end else begin
            if (fill_done) begin
                fill_sel <= !fill_sel;
                fill_count <= '0;
            end else if (write_now) begin
                fill_count <= fill_count + 8'd1;
            end
            if (close_now) begin
                fill_buf <= !fill_buf;
            end
        end
    end

    // List queue
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            queued <= '0;
            read_sel <= 1'b0;
            read_ptr <= '0;
        end else begin
            if (issue_token) begin
                queued[read_sel] <= 1'b0;
                read_sel <= !read_sel;
                read_ptr <= '0;
            end else if (issue_read) begin
                read_ptr <= read_ptr + 9'd1;
            end
            if (fill_done) begin
                queued[fill_sel] <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (fill_done) begin
            list_count[fill_sel] <= close_now ? {1'b0, fill_count} : 9'd256;
            list_pass[fill_sel] <= !close_now;
            list_buf[fill_sel] <= fill_buf;
        end
    end

    // Read in flight
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            pend_valid <= 1'b0;
        end else begin
            pend_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            pend_sel <= read_sel;
            pend_buf <= list_buf[read_sel];
            if (!issue_token) begin
                pend_kind <= KIND_TRI;
            end else if (list_pass[read_sel]) begin
                pend_kind <= KIND_PASS_END;
            end else begin
                pend_kind <= KIND_TILE_END;
            end
        end
    end

    assign incoming = {pend_kind, pend_buf, (pend_kind == KIND_TRI) ? list_read_data[pend_sel][95:0] : 96'd0};

    // Output register and skid
    assign item_taken = item_valid && item_ready;
    assign out_free = !item_valid || item_ready;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            item_valid <= 1'b0;
            item_kind <= KIND_TRI;
            item_buf <= 1'b0;
            skid_count <= '0;
        end else if (out_free) begin
            if (skid_count == 2'd0) begin
                item_valid <= pend_valid;
                {item_kind, item_buf} <= incoming[98:96];
            end else begin
                item_valid <= 1'b1;
                {item_kind, item_buf} <= skid[0][98:96];
                skid_count <= skid_count - 2'd1 + {1'b0, pend_valid};
            end
        end else if (pend_valid) begin
            skid_count <= skid_count + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (out_free) begin
            if (skid_count == 2'd0) begin
                item_tri <= incoming[95:0];
            end else begin
                item_tri <= skid[0][95:0];
                skid[0] <= (skid_count == 2'd2) ? skid[1] : incoming;
                skid[1] <= incoming;
            end
        end else if (pend_valid) begin
            if (skid_count == 2'd0) begin
                skid[0] <= incoming;
            end else begin
                skid[1] <= incoming;
            end
        end
    end

    // Triangles held from the FIFO pop to the handover to setup
    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            tri_total <= '0;
        end else begin
            tri_total <= tri_total + {9'd0, write_now} - {9'd0, item_taken && item_kind == KIND_TRI};
        end
    end

    assign holds_tri = (tri_total != 0);
    assign busy = (queued != 0) || (fill_count != 0) || pend_valid || item_valid;

    always_ff @(posedge clk) begin
        if (rst_n && !flush) begin
            assert (!(pend_valid && !out_free && skid_count == 2'd2))
                else $error("list_ctl: item skid overflow");
        end
    end

endmodule
