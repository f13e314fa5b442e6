# Read-back of a level's netlist, parasitics and constraints in static timing

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
puts "views: linked $::env(VIEWS_TOP) instances [llength [get_cells *]] nets [llength [get_nets *]] ports [llength [get_ports *]]"

# Parasitics
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
    puts "views: spef [file tail $::env(VIEWS_SPEF)]"
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    puts $annotation

    # A driver with no load, such as an unused adder output or an unread
    # input port, has nothing to annotate
    set floating 0
    set missing 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {[llength $name] != 1 || [string match *: $name] || [string match *. $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set net [sta::Pin_net $pin]
            set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]]}]
        } elseif {[get_ports -quiet $name] ne ""} {
            set net [get_nets -quiet $name]
            set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]]}]
        } else {
            incr missing
            puts "views: unannotated driver $name not found in the netlist"
            continue
        }
        if {$loads == 0} {
            incr floating
        } else {
            incr missing
            puts "views: unannotated net on $name"
        }
    }
    puts "views: spef unannotated drivers $missing, drivers without load $floating"
}

# Constraints against the built clock tree
# Recovery, removal and clock gating checks are on, as in sign-off. The
# tree flag only matters to the committed constraints, whose procedures
# measure the tree once it is set. A delivered SDC holds numbers.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "views: sdc [file tail $::env(VIEWS_SDC)] clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
check_setup -verbose
puts "views: worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "views: worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# Named endpoints
# Worst slack into the registers of each pattern, for the record
if {[info exists ::env(VIEWS_PROBES)]} {
    foreach pattern $::env(VIEWS_PROBES) {
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} {
            puts "views: probe $pattern matches no instance"
            continue
        }
        foreach side {max min} {
            set paths [find_timing_paths -path_delay $side -to $cells]
            if {![llength $paths]} {
                puts "views: probe $pattern $side no path"
                continue
            }
            set path [lindex $paths 0]
            puts [format "views: probe %s %s slack %.3f from %s to %s" $pattern $side \
                [get_property $path slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
}

# Case analysis against the source constraints
# The delivered constants are swapped for those of the source's own
# set_case_analysis lines. Every pin must keep its value, except on the paths
# into a clock gate's enable that the source holds, and no enable may stay held.
if {[info exists ::env(VIEWS_CASE_SOURCE)] && $::env(VIEWS_CASE_SOURCE) ne ""} {
    source [file join [file dirname [info script]] views_case.tcl]
    set delivered [views_constants]
    set delivered_enables [views_held_enables]

    proc case_commands {path} {
        set handle [open $path]
        set commands {}
        set command ""
        foreach line [split [read $handle] "\n"] {
            append command $line "\n"
            if {![info complete $command]} continue
            if {[regexp {^\s*set_case_analysis\s} $command]} { lappend commands [string trim $command] }
            set command ""
        }
        close $handle
        return $commands
    }
    proc unset_case {value objects} { unset_case_analysis $objects }
    foreach command [case_commands $::env(VIEWS_SDC)] {
        uplevel #0 [regsub {^set_case_analysis} $command unset_case]
    }
    foreach command [case_commands $::env(VIEWS_CASE_SOURCE)] { uplevel #0 $command }
    set source_constants [views_constants]
    set source_enables [views_held_enables]
    set cone [views_enable_cone $source_constants $source_enables]
    set problems [views_case_differences $source_constants $cone $delivered $delivered_enables]
    foreach problem [lrange $problems 0 9] { puts "views: case analysis differs: $problem" }
    puts "views: case analysis [dict size $delivered] constant pins, [dict size $source_constants] under the source,\
        [dict size $cone] on the enable paths of [llength [lsort -unique [dict values $source_enables]]] gates,\
        [llength $problems] differences"
}
puts "views: done"
