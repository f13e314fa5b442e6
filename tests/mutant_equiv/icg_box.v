// The kit's clock gate cell, kept as a box for clock_enable.py
(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input CLK, input ENA, input SE);
endmodule
