// March C- memory test of both list SRAMs and both coverage SRAMs at once.
// One address counter walks 0..255, and reads are checked in the following
// cycle against the expected background.
// The test is destructive, so the partition flushes and clears after it.

module mbist (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              bist_start,
    output logic              running,
    output logic              bist_done,
    output logic              bist_fail,
    output logic [3:0]        bist_fail_sram,

    output logic              list_ce,
    output logic              list_we,
    output logic [7:0]        addr,
    output logic [127:0]      list_write_data,
    input  logic [1:0][127:0] list_read_data,

    output logic              cov_read_en,
    output logic              cov_write_en,
    output logic [63:0]       cov_write_data,
    input  logic [1:0][63:0]  cov_read_data
);

    // March C- elements
    // 0 up (w0), 1 up (r0 w1), 2 up (r1 w0), 3 down (r0 w1), 4 down (r1 w0), 5 up (r0)
    logic [2:0] element;
    logic       phase;
    logic       finishing;

    logic       two_ops;
    logic       down;
    logic       read_op;
    logic       write_op;
    logic       read_value;
    logic       write_value;
    logic       cov_active;
    logic       last_addr;

    logic       check_valid;
    logic       check_cov;
    logic       check_value;
    logic       mismatch;
    logic [3:0] sram_mismatch;

    // Element decode
    assign two_ops = (element != 3'd0) && (element != 3'd5);
    assign down = (element == 3'd3) || (element == 3'd4);
    assign read_op = running && !finishing && (two_ops ? !phase : (element == 3'd5));
    assign write_op = running && !finishing && (two_ops ? phase : (element == 3'd0));
    assign read_value = (element == 3'd2) || (element == 3'd4);
    assign write_value = (element == 3'd1) || (element == 3'd3);
    assign cov_active = (addr[7:6] == 2'b00);
    assign last_addr = down ? (addr == 8'd0) : (addr == 8'd255);

    // SRAM pins
    // The coverage SRAMs take part while the address is below 64, which keeps
    // each element's up or down order for them.
    assign list_ce = read_op || write_op;
    assign list_we = write_op;
    assign list_write_data = {128{write_value}};
    assign cov_read_en = read_op && cov_active;
    assign cov_write_en = write_op && cov_active;
    assign cov_write_data = {64{write_value}};

    // Sequencer
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            finishing <= 1'b0;
            element <= '0;
            phase <= 1'b0;
            addr <= '0;
            bist_done <= 1'b0;
        end else if (bist_start) begin
            running <= 1'b1;
            finishing <= 1'b0;
            element <= '0;
            phase <= 1'b0;
            addr <= '0;
            bist_done <= 1'b0;
        end else if (finishing) begin
            running <= 1'b0;
            finishing <= 1'b0;
            bist_done <= 1'b1;
        end else if (running) begin
            if (two_ops && !phase) begin
                phase <= 1'b1;
            end else begin
                phase <= 1'b0;
                if (!last_addr) begin
                    addr <= down ? addr - 8'd1 : addr + 8'd1;
                end else if (element == 3'd5) begin
                    finishing <= 1'b1;
                end else begin
                    element <= element + 3'd1;
                    addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                end
            end
        end
    end

    // Read check, one cycle after the read
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= read_op;
        end
    end

    always_ff @(posedge clk) begin
        if (read_op) begin
            check_cov <= cov_active;
            check_value <= read_value;
        end
    end

    always_comb begin
        mismatch = 1'b0;
        for (int l = 0; l < 2; l++) begin
            if (list_read_data[l] != {128{check_value}}) begin
                mismatch = 1'b1;
            end
            if (check_cov && cov_read_data[l] != {64{check_value}}) begin
                mismatch = 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || bist_start) begin
            bist_fail <= 1'b0;
        end else if (check_valid && mismatch) begin
            bist_fail <= 1'b1;
        end
    end

    // Fail flag per SRAM: list0, list1, cov0, cov1
    // They clear and load with bist_fail, so bist_fail stays their OR.
    always_comb begin
        for (int l = 0; l < 2; l++) begin
            sram_mismatch[l] = (list_read_data[l] != {128{check_value}});
            sram_mismatch[2 + l] = check_cov && (cov_read_data[l] != {64{check_value}});
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || bist_start) begin
            bist_fail_sram <= 4'd0;
        end else if (check_valid && mismatch) begin
            bist_fail_sram <= bist_fail_sram | sram_mismatch;
        end
    end

endmodule
