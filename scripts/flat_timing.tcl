# Top timing at one corner, through the partition views or flat with the partition netlist

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}

# Design
# Both sessions read the top's final netlist and parasitics. The view session
# times every u_part_N by the partition's timing view, and the flat session
# links the partition netlist into every copy with its own parasitics.
read_verilog $::env(FLAT_TOP_NETLIST)
if {$mode eq "view"} {
    link_design rast_top
    read_spef $::env(FLAT_TOP_SPEF)
} elseif {$mode eq "flat"} {
    read_verilog $::env(FLAT_PART_NETLIST)
    link_design rast_top -hier
    read_spef $::env(FLAT_TOP_SPEF)
    foreach part [get_cells u_part_?] {
        read_spef -path [get_full_name $part] $::env(FLAT_PART_SPEF)
    }
    report_parasitic_annotation -report_unannotated > $out/flat_${corner}_unannotated.rpt
} else {
    error "FLAT_MODE must be view or flat, not $mode"
}

# Constraints
# The top's delivered SDC of this corner states the port budgets from the
# clock edge, with the arrival at sign-off's reference register added in. The
# committed SDC would take as reference the register nearest the mean arrival
# of this session's registers, which in the flat session are mostly the
# partitions' own, so the budgets would move with the hierarchy.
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
