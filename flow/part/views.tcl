# rast_part timing view at one corner
#
# Every corner gets a session of its own with only its libraries loaded. With
# several corners in one session the fast view took the slow clock-to-output,
# which hides hold misses at the top.

foreach lib $::env(PART_VIEW_LIBS) { read_liberty $lib }
read_db $::env(PART_VIEW_DB)

# Parasitics of this corner
read_spef $::env(PART_VIEW_SPEF)

# Constraints against the built tree
# The SDC has no set_driving_cell, which would add the clock port's driver to
# every arc of the view and make hold at the top look about 25 ps better.
set ::clock_tree_built 1
read_sdc $::env(PART_VIEW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name rast_part_$::env(PART_VIEW_CORNER) -cell_name rast_part $::env(PART_VIEW_LIB)
