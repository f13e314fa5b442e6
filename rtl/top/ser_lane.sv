// Serializer lane, a black box at the top level

module ser_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        cov_valid,
    output logic        cov_ready,
    input  logic [63:0] cov_data,
    input  logic        cov_last,
    input  logic        cov_blank,
    output logic        ser_p,
    output logic        ser_n
);

endmodule
