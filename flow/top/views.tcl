# rast_top timing view at one corner

# Every corner gets a session of its own with only its libraries loaded, so
# that a fast view does not take the slow clock-to-output.
foreach lib $::env(TOP_VIEW_LIBS) { read_liberty $lib }
read_db $::env(TOP_VIEW_DB)
read_spef $::env(TOP_VIEW_SPEF)

# The SDC has no set_driving_cell, which would add the clock port's driver
# to every arc.
set ::clock_tree_built 1
read_sdc $::env(TOP_VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name rast_top_$::env(TOP_VIEW_CORNER) -cell_name rast_top $::env(TOP_VIEW_LIB)
