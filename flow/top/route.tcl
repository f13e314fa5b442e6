# rast_top gate before detailed routing

# Figures from global routing
# Detailed routing of the top takes long, so it starts only from a global
# route with setup and hold within ROUTE_SETUP_MISS and ROUTE_HOLD_MISS, and
# without overflow beyond ROUTE_OVERFLOW_MARKERS gcell edges, each at most
# ROUTE_OVERFLOW_TRACKS tracks over on its layers. A missing or unreadable
# figure stops the step as well.
set gate $::env(REPORTS_DIR)/5_1_grt_gate.txt
if {![file exists $gate]} {
    error "route: $gate is missing, so the global route was not judged"
}
set file [open $gate]
set figures {}
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
        error "route: cannot read '$line' in $gate"
    }
    dict set figures {*}$line
}
close $file

set faults {}
if {![dict exists $figures overflow_markers]} {
    lappend faults "no overflow figure"
} elseif {[dict get $figures overflow_markers] > $::env(ROUTE_OVERFLOW_MARKERS)} {
    lappend faults "[dict get $figures overflow_markers] overflow markers, more than $::env(ROUTE_OVERFLOW_MARKERS)"
} elseif {[dict get $figures overflow_markers] > 0 && [dict get $figures overflow_tracks] > $::env(ROUTE_OVERFLOW_TRACKS)} {
    lappend faults "an overflow of [dict get $figures overflow_tracks] tracks on one gcell edge"
}
foreach {key limit} [list setup_wns_slow -$::env(ROUTE_SETUP_MISS) hold_wns_fast -$::env(ROUTE_HOLD_MISS)] {
    if {![dict exists $figures $key]} {
        lappend faults "no $key"
    } elseif {[dict get $figures $key] < $limit} {
        lappend faults "$key [dict get $figures $key] ps below $limit"
    }
}
if {[llength $faults]} {
    error "route: detailed routing not started: [join $faults {, }]"
}
puts "route: global route accepted ([join [lmap {key value} $figures { list $key $value }] {, }])"
