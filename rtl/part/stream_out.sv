// Coverage link output register with a 2-entry skid

module stream_out (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic        beat_valid,
    input  logic [63:0] beat_data,
    input  logic        beat_last,
    input  logic        beat_blank,
    input  logic        beat_tag,
    output logic        room,

    output logic        cov_valid,
    input  logic        cov_ready,
    output logic [63:0] cov_data,
    output logic        cov_last,
    output logic        cov_blank,

    output logic        blank_done,
    output logic        blank_tag,
    output logic        busy
);

    logic [66:0] skid [2];
    logic [1:0]  skid_count;
    logic        out_tag;
    logic        out_free;
    logic [66:0] incoming;

    assign incoming = {beat_tag, beat_blank, beat_last, beat_data};
    assign out_free = !cov_valid || cov_ready;

    always_ff @(posedge clk) begin
        if (!rst_n || flush) begin
            cov_valid <= 1'b0;
            cov_last <= 1'b0;
            cov_blank <= 1'b0;
            skid_count <= '0;
        end else if (out_free) begin
            if (skid_count == 2'd0) begin
                cov_valid <= beat_valid;
                cov_last <= beat_valid && beat_last;
                cov_blank <= beat_valid && beat_blank;
            end else begin
                cov_valid <= 1'b1;
                cov_last <= skid[0][64];
                cov_blank <= skid[0][65];
                skid_count <= skid_count - 2'd1 + {1'b0, beat_valid};
            end
        end else if (beat_valid) begin
            skid_count <= skid_count + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (out_free) begin
            if (skid_count == 2'd0) begin
                out_tag <= beat_tag;
                cov_data <= beat_data;
            end else begin
                out_tag <= skid[0][66];
                cov_data <= skid[0][63:0];
                skid[0] <= (skid_count == 2'd2) ? skid[1] : incoming;
                skid[1] <= incoming;
            end
        end else if (beat_valid) begin
            if (skid_count == 2'd0) begin
                skid[0] <= incoming;
            end else begin
                skid[1] <= incoming;
            end
        end
    end

    assign room = (skid_count == 2'd0);
    assign blank_done = cov_valid && cov_ready && cov_blank;
    assign blank_tag = out_tag;
    assign busy = cov_valid;

    always_ff @(posedge clk) begin
        if (rst_n && !flush) begin
            assert (!(beat_valid && !out_free && skid_count == 2'd2))
                else $error("stream_out: skid overflow");
        end
    end

endmodule
