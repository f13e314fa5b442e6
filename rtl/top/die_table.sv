// Staging and active copies of the die table in the clk domain.
// A commit copies the whole APB shadow into the staging copy in one cycle.
// The staging copy becomes active at the next triangle boundary that the
// transform reports.
// Entry d holds {oy[27:0], ox[27:0], s[17:0], c[17:0]} at bits [92 d +: 92].

module die_table (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         apb_in_reset,

    input  logic [735:0] shadow_table,
    input  logic         capture,
    input  logic         boundary,

    output logic [735:0] active_table,
    output logic         swap_pending,
    output logic         table_valid,
    output logic         table_loaded
);

    localparam logic [91:0] IDENTITY_ENTRY = {28'd0, 28'd0, 18'd0, 18'h10000};

    logic [735:0] staging_table;
    logic [735:0] staging_seen;
    logic         captured;
    logic         table_valid_next;
    logic         swap_now;

    // The staging copy loads from a clk register of the capture strobe, one
    // cycle after the request. The strobe itself comes from the pclk payload,
    // which the crossing exception leaves untimed, and synthesis gates no
    // register behind an untimed enable. The shadow is still the committed
    // one a cycle later, because the APB side writes the table no sooner than
    // one pclk period after its request has fallen, whether by the
    // acknowledge or by presetn. A swap in that cycle takes the shadow itself.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            captured <= 1'b0;
        end else begin
            captured <= capture;
        end
    end

    // No reset, so that a core reset in the cycle after the request still
    // completes the capture that the core has already acknowledged
    always_ff @(posedge clk) begin
        if (captured) begin
            staging_table <= shadow_table;
        end
    end

    assign staging_seen = captured ? shadow_table : staging_table;

    // Kept through a core reset alone. Cleared only when the APB reset is seen
    // during the core reset, which is how power-up shows itself.
    always_comb begin
        table_valid_next = table_valid;
        if (!rst_n && apb_in_reset) begin
            table_valid_next = 1'b0;
        end else if (capture) begin
            table_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        table_valid <= table_valid_next;
    end

    assign swap_now = swap_pending & boundary;

    // After a core reset the active copy is reloaded from the staging copy, or
    // starts as the identity when no table was ever committed.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            swap_pending <= table_valid_next;
            table_loaded <= 1'b0;
        end else begin
            if (capture) begin
                swap_pending <= 1'b1;
            end else if (swap_now) begin
                swap_pending <= 1'b0;
            end
            if (!swap_pending) begin
                table_loaded <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            active_table <= {8{IDENTITY_ENTRY}};
        end else if (swap_now) begin
            active_table <= staging_seen;
        end
    end

endmodule
