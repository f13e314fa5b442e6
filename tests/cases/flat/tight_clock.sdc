# Bad input for the flat timing check, read after the functional SDC
# A setup uncertainty of 300 ps takes 273 ps more from every clk path, which
# must leave the flat setup slack negative.
set_clock_uncertainty -setup 300 [get_clocks clk]
