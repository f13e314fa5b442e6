# rast_top after global routing: figures for the detailed routing gate

source [file join [file dirname [info script]] clock_common.tcl]

# Overflow
# Each gcell edge that the router's last congestion report lists counts as
# one overflow marker. The last report is the newest of the one written by
# the global route and those written after each repair. The reports written
# every few rounds of the route show passing states, so they are left out.
#
# The router writes a report only where overflow is left. The full route
# stops the step on any overflow, so reaching this hook proves it clean, but
# the incremental routes after the repairs stop on nothing. Without a report
# the route is therefore judged clean only where those repairs were skipped.
set reports {}
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion.rpt $::env(REPORTS_DIR)/congestion_post_*.rpt] {
    lappend reports [list [file mtime $report] $report]
}
if {[llength $reports]} {
    set report [lindex [lsort -integer -index 0 $reports] end 1]
    set file [open $report]
    set overflow [regexp -all -line {^violation type: } [read $file]]
    close $file
    puts "route_gate: $overflow overflow markers in [file tail $report]"
} elseif {[info exists ::env(SKIP_INCREMENTAL_REPAIR)] && $::env(SKIP_INCREMENTAL_REPAIR)} {
    set overflow 0
    puts "route_gate: no congestion report after a full route without repairs, so no overflow"
} else {
    error "route_gate: no congestion report in $::env(REPORTS_DIR) after the repairs, so the global route was not judged"
}

# Slack after the flow's repairs on the global routes
set out [open $::env(REPORTS_DIR)/5_1_grt_gate.txt w]
puts $out "overflow_markers $overflow"
foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $out [format "setup_wns_%s %.1f" $corner [worst_slack -max -scene $corner]]
    puts $out [format "setup_tns_%s %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts $out [format "hold_wns_%s %.1f" $corner [worst_slack -min -scene $corner]]
}
close $out
clock_tree::report_structure $::env(REPORTS_DIR)/5_1_clock_structure.rpt
