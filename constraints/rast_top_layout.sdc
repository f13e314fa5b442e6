# rast_top: exceptions of the layout's constraints only
# The top was synthesized and laid out with the functional constraints
# followed by these two lines, which except presetn's paths into pclk. The
# sign-off and hand-off constraints (rast_top_func.sdc) time those paths,
# and they pass there. The lines stay here because any change to the
# synthesis constraints gives another netlist and another layout.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to [get_clocks pclk]
set_false_path -hold -from [get_ports presetn]
