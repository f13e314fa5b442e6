// Power runs of the bench: activity window and SRAM enable counts

`timescale 1ns/1ps

module power_wrapper;

    rast_tb bench ();

    // The window opens after the power-up resets, so that the unknown state
    // before them gives no toggles. It closes at the bench's $finish.
    real from_ns = 200.0;
    bit counting = 1'b0;

    initial begin
        void'($value$plusargs("power_from_ns=%f", from_ns));
        #(from_ns);
        if (bench.rst_n !== 1'b1 || bench.presetn !== 1'b1)
            $error("power window opens at %0.1f ns with a reset still asserted", from_ns);
        counting = 1'b1;
    end

    longint unsigned window_cycles = 0;

    always @(posedge bench.clk)
        if (counting)
            window_cycles++;

    final
        $display("POWER WINDOW %0.1f ns %0d cycles", from_ns, window_cycles);

endmodule

// One for every SRAM. A cycle is enabled when the macro's own clock has an
// edge with an enable high, so a macro behind a closed gate counts as off.
module power_sram_count #(
    parameter string KIND = ""
) (
    input logic clk,
    input logic enable
);

    longint unsigned enabled = 0;

    always @(posedge clk)
        if (power_wrapper.counting && enable === 1'b1)
            enabled++;

    final
        $display("POWER SRAM %m %s %0d", KIND, enabled);

endmodule

bind fakeram_256x128 power_sram_count #(.KIND("fakeram_256x128")) power_count (
    .clk    (clk),
    .enable (ce_in)
);

bind fakeregfile_64x64 power_sram_count #(.KIND("fakeregfile_64x64")) power_count (
    .clk    (wclk),
    .enable (ren_in | wen_in)
);
