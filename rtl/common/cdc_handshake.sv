// Four-phase request and acknowledge between two clock domains. The source
// raises req on src_start and drops it when the synchronized ack comes back,
// and the destination raises ack on dst_accept and drops it when req has
// fallen. The source holds its payload while src_busy is high, and the
// destination holds its reply while ack is high. Either side can be reset
// alone.

module cdc_handshake (
    input  logic src_clk,
    input  logic src_rst_n,
    input  logic src_start,
    output logic src_busy,
    output logic src_done,

    input  logic dst_clk,
    input  logic dst_sync_clk,
    input  logic dst_rst_n,
    output logic dst_request,
    input  logic dst_accept,
    output logic dst_request_seen,
    output logic dst_acknowledge
);

    logic req;
    logic ack;
    logic req_synced;
    logic ack_synced;

    // source side
    cdc_sync u_ack_sync (
        .clk      (src_clk),
        .data_in  (ack),
        .data_out (ack_synced)
    );

    always_ff @(posedge src_clk) begin
        if (!src_rst_n) begin
            req <= 1'b0;
        end else if (req && ack_synced) begin
            req <= 1'b0;
        end else if (src_start && !ack_synced) begin
            req <= 1'b1;
        end
    end

    // A source reset abandons the request, but src_busy stays high until the
    // old ack has fallen, so the next request is never mistaken for the old
    // one.
    assign src_busy = req | ack_synced;
    assign src_done = req & ack_synced;

    // destination side
    // The request synchronizer has a clock input of its own, so that it can
    // stay on a free-running clock while the acknowledge runs on a gated one.
    cdc_sync u_req_sync (
        .clk      (dst_sync_clk),
        .data_in  (req),
        .data_out (req_synced)
    );

    // A destination reset drops ack while req is still high, so the
    // destination sees the same request again after its reset.
    always_ff @(posedge dst_clk) begin
        if (!dst_rst_n) begin
            ack <= 1'b0;
        end else if (!req_synced) begin
            ack <= 1'b0;
        end else if (dst_accept) begin
            ack <= 1'b1;
        end
    end

    assign dst_request = req_synced & ~ack & dst_rst_n;

    // for the clock gate's wake logic
    assign dst_request_seen = req_synced;
    assign dst_acknowledge = ack;

endmodule
