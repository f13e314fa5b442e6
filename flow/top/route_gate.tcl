# rast_top after global routing

source [file join [file dirname [info script]] clock_common.tcl]

# Full route of the repaired netlist
# The repairs after the first route add some 800 hold buffers, and the
# incremental routes after them left single tracks over where the full route
# had none. The guides for detailed routing therefore come from one more full
# route. It writes its congestion report only where overflow is left.
set report $::env(REPORTS_DIR)/congestion_repaired.rpt
file delete -force $report
global_route -congestion_iterations 50 -congestion_report_file $report -allow_congestion
estimate_parasitics -global_routing
set overflow 0
set overflow_tracks 0
if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set overflow [regexp -all -line {^violation type: } $text]
    foreach {match tracks} [regexp -all -inline -line {congestion:(\d+)} $text] {
        set overflow_tracks [expr {max($overflow_tracks, $tracks)}]
    }
    if {$overflow > 0 && $overflow_tracks == 0} {
        error "route_gate: $report holds $overflow markers but no track count"
    }
}
puts "route_gate: $overflow overflow markers, at most $overflow_tracks tracks each, after the full route of the repaired netlist"

# Slack after the flow's repairs on the global routes
set out [open $::env(REPORTS_DIR)/5_1_grt_gate.txt w]
puts $out "overflow_markers $overflow"
puts $out "overflow_tracks $overflow_tracks"
foreach scene [sta::scenes] {
    set corner [$scene name]
    puts $out [format "setup_wns_%s %.1f" $corner [worst_slack -max -scene $corner]]
    puts $out [format "setup_tns_%s %.1f" $corner [total_negative_slack -max -scene $corner]]
    puts $out [format "hold_wns_%s %.1f" $corner [worst_slack -min -scene $corner]]
}
close $out
clock_tree::report_structure $::env(REPORTS_DIR)/5_1_clock_structure.rpt
