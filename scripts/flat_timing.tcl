# Top timing at one corner, through the partition views or flat with the partition netlist

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_spef $out/rast_top_$corner.spef
set top_netlist $out/rast_top_$corner.v
file mkdir $out

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Design
# The top's own nets take its extracted parasitics where FLAT_TOP_SPEF names
# them, and the placement estimate otherwise. The view session writes them
# and the top netlist for the flat session, which links the partition
# netlist into every u_part_N.
if {$mode eq "view"} {
    read_db $::env(FLAT_TOP_ODB)
    if {[info exists ::env(FLAT_TOP_SPEF)] && $::env(FLAT_TOP_SPEF) ne ""} {
        read_spef $::env(FLAT_TOP_SPEF)
        file copy -force $::env(FLAT_TOP_SPEF) $top_spef
    } else {
        source $::env(FLAT_RC)
        estimate_parasitics -placement -spef_file $top_spef
    }
    write_verilog $top_netlist
} elseif {$mode eq "flat"} {
    read_verilog $top_netlist
    read_verilog $::env(FLAT_PART_NETLIST)
    link_design rast_top -hier
    read_spef $top_spef
    foreach part [get_cells u_part_?] {
        read_spef -path [get_full_name $part] $::env(FLAT_PART_SPEF)
    }
    report_parasitic_annotation -report_unannotated > $out/flat_${corner}_unannotated.rpt
} else {
    error "FLAT_MODE must be view or flat, not $mode"
}

# Constraints
# The top has its clock tree, so the port budgets follow the mean arrival of
# the tree and every clock is propagated.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# Results
if {$corner eq "FF"} {
    set check hold
    set side min
} else {
    set check setup
    set side max
}
set parts [get_cells u_part_?]
set boundary [get_pins -of_objects $parts]
puts [format "flat_timing mode %s corner %s check %s" $mode $corner $check]
puts [format "flat_timing partitions %d boundary_pins %d" [llength $parts] [llength $boundary]]
puts [format "flat_timing wns %.2f" [worst_slack -$side]]
puts [format "flat_timing tns %.2f" [total_negative_slack -$side]]

report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end > $out/${mode}_${corner}_ends.rpt
report_checks -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 2 > $out/${mode}_${corner}_crossing.rpt
report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -format end > $out/${mode}_${corner}_crossing_ends.rpt
puts "flat_timing done"
