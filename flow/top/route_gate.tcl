# rast_top after global routing: figures for the detailed routing gate

source [file join [file dirname [info script]] clock_common.tcl]

# Overflow
# Every line of the router's congestion reports counts as one overflow
# marker.
set overflow 0
foreach report [glob -nocomplain $::env(REPORTS_DIR)/congestion*.rpt] {
    set file [open $report]
    foreach line [split [read $file] \n] {
        if {[string trim $line] ne ""} {
            incr overflow
        }
    }
    close $file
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
