# Power of one level at TT from a DEF and the bench activity, one report per scope

foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
foreach lef $::env(POWER_LEFS) {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)

# Parasitics
# Routed databases come with SPEF. Without it the wires are estimated from
# the placement, and every figure is an estimate.
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    report_parasitic_annotation
    set parasitics routed
} else {
    source $::env(POWER_RC)
    estimate_parasitics -placement
    set parasitics placed
}

# One pass for each instance of the level in the simulated top. Every scope
# holds the same nets, so each read_saif replaces the whole annotation.
file mkdir $::env(POWER_OUT)
foreach {name scope} $::env(POWER_SCOPES) {
    set report [file join $::env(POWER_OUT) $name.rpt]
    puts "power of $name from scope $scope"
    read_saif -scope $scope $::env(POWER_SAIF)

    set stream [open $report w]
    puts $stream "scope $scope"
    puts $stream "parasitics $parasitics"
    close $stream
    report_activity_annotation >> $report
    report_power -digits 6 >> $report

    # Every cell's power, for finding what burns it
    set stream [open [file join $::env(POWER_OUT) $name.cells.tsv] w]
    puts $stream "instance\tcell\tinternal\tswitching\tleakage\ttotal"
    foreach cell [get_cells *] {
        puts $stream [join [concat [get_full_name $cell] [get_property $cell ref_name] [sta::instance_power $cell [sta::cmd_scene]]] "\t"]
    }
    close $stream
}
