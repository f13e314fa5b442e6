# Timing and size of one saved stage of the top, at SS with placement parasitics

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_PLATFORM)/setRC.tcl
estimate_parasitics -placement

# Summary
set block [ord::get_db_block]
set cells 0
set macros 0
set flavours [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type eq "CORE"} {
        incr cells
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
            dict incr flavours $flavour
        }
    } elseif {[string match BLOCK* $type] || $type eq "COVER"} {
        incr macros
    }
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
puts [format "stage %s" [file tail [file dirname $::env(REPORT_ODB)]]]
puts [format "die %.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts "standard cells $cells, macros $macros"
dict for {flavour count} $flavours {
    puts [format "flavour %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
source [file join [file dirname [info script]] units.tcl]
set cuts [top_units::cut_lines]
dict for {cut count} [top_units::crossings $cuts] {
    puts [format "nets crossing x = %.1f um: %d" $cut $count]
}
puts [format "setup wns %.1f ps" [worst_slack -max]]
puts [format "setup tns %.1f ps" [total_negative_slack -max]]
puts [format "hold wns %.1f ps" [worst_slack -min]]

# Worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1
report_design_area
