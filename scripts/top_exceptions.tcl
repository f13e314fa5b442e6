# Timing exceptions of the top, endpoint by endpoint, at one corner

set out $::env(EXCEPTIONS_OUT)
set tag $::env(EXCEPTIONS_TAG)
file mkdir $out

foreach lib $::env(EXCEPTIONS_LIBS) {
    read_liberty $lib
}
foreach lef $::env(EXCEPTIONS_LEFS) {
    read_lef $lef
}

# Design
# A routed layout has its extracted parasitics and a propagated clock tree.
# A synthesized netlist is timed with ideal clocks and no wires.
if {[info exists ::env(EXCEPTIONS_DEF)] && $::env(EXCEPTIONS_DEF) ne ""} {
    read_def $::env(EXCEPTIONS_DEF)
    read_spef $::env(EXCEPTIONS_SPEF)
    set ::clock_tree_built 1
    set design "layout $::env(EXCEPTIONS_DEF)"
} else {
    read_verilog $::env(EXCEPTIONS_NETLIST)
    link_design rast_top
    set design "netlist $::env(EXCEPTIONS_NETLIST), ideal clocks"
}

# Recording
# Each exception command passes through a proc of the same name that notes
# its file, line and evaluated arguments. The constraint files are sourced
# rather than read with read_sdc, so that the interpreter keeps their lines.
# OpenSTA reads every frame's command as a list, so the proc's own lines
# must parse as lists too.
namespace eval exceptions {
    variable found {}
    variable files {}
    variable commands {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing}
}

proc exceptions::record {command arguments} {
    variable found
    variable files
    for {set level [info frame]} {$level > 0} {incr level -1} {
        set frame [info frame $level]
        if {[dict get $frame type] eq "source" && [file normalize [dict get $frame file]] in $files} {
            set site "[file tail [dict get $frame file]]:[dict get $frame line]"
            set text [regsub -all {\s+} [dict get $frame cmd] " "]
            lappend found [dict create command $command arguments $arguments site $site text $text]
            return
        }
    }
    error "$command was called outside the constraint files"
}

foreach command $exceptions::commands {
    proc ::$command {args} [format {
        exceptions::record %1$s $args
        uplevel 1 [linsert $args 0 ::sta::%1$s]
    } $command]
}

foreach sdc $::env(EXCEPTIONS_SDC) {
    lappend exceptions::files [file normalize $sdc]
    source $sdc
}
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

if {![llength $exceptions::found]} {
    error "no exception in $::env(EXCEPTIONS_SDC)"
}

# Taking one out and putting it back
# A path exception is removed by its -from, -through and -to and the side it
# applies to. Its options are checked word by word, so that an option this
# script does not know stops the run instead of removing the wrong thing.
proc exceptions::path_keys {exception} {
    set command [dict get $exception command]
    set arguments [dict get $exception arguments]
    set keys {}
    set sides {}
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set word [lindex $arguments $index]
        switch -- $word {
            -from - -to - -through - -rise_from - -rise_to - -fall_from - -fall_to - -rise_through - -fall_through {
                lappend keys $word [lindex $arguments [incr index]]
            }
            -setup - -hold {
                lappend sides $word
            }
            -comment {
                incr index
            }
            -ignore_clock_latency - -reset_path - -start - -end {
            }
            default {
                if {![string is double -strict $word]} {
                    error "[dict get $exception site]: option $word of $command is not handled"
                }
            }
        }
    }
    if {$command eq "set_max_delay"} {
        set sides -setup
    } elseif {$command eq "set_min_delay"} {
        set sides -hold
    }
    return [list $sides $keys]
}

# The sides on which an exception may move slack. A multicycle path moves
# both, because its setup multiplier also moves the hold edge.
proc exceptions::sides {exception} {
    set command [dict get $exception command]
    if {$command in {set_case_analysis set_disable_timing set_multicycle_path}} {
        return {max min}
    }
    lassign [path_keys $exception] sides
    if {$sides eq "-setup"} {
        return max
    } elseif {$sides eq "-hold"} {
        return min
    }
    return {max min}
}

proc exceptions::take_out {exception} {
    set arguments [dict get $exception arguments]
    switch [dict get $exception command] {
        set_case_analysis {
            ::sta::unset_case_analysis [lindex $arguments end]
        }
        set_disable_timing {
            uplevel #0 [linsert $arguments 0 ::sta::unset_disable_timing]
        }
        default {
            lassign [path_keys $exception] sides keys
            uplevel #0 [concat ::sta::unset_path_exceptions $sides $keys]
        }
    }
}

proc exceptions::put_back {exception} {
    set command ::sta::[dict get $exception command]
    uplevel #0 [linsert [dict get $exception arguments] 0 $command]
}

# Endpoints
# A register pin is grouped by its RTL register name without bit indices or
# the suffix that synthesis adds, a partition or lane pin by its port, and a
# top port by its name.
proc group_of {name} {
    regsub -all {\\} $name {} name
    if {[string first / $name] < 0} {
        return "port [regsub -all {\[\d+\]} $name {}]"
    }
    set instance [file dirname $name]
    set pin [regsub -all {\[\d+\]} [file tail $name] {}]
    regsub {\$.*$} $instance {} instance
    regsub -all {\[\d+\]} $instance {} instance
    regsub {^(u_part|u_lane)_\d+$} $instance {\1_*} instance
    return "$instance/$pin"
}

proc slack_of {pin side} {
    set value [get_property $pin slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} {
        return INF
    }
    return $value
}

# {endpoint {setup hold}} for every endpoint. A pin held constant is no
# endpoint, and OpenSTA only finds that out when timing is updated, so the
# update comes before the list.
proc all_slacks {} {
    worst_slack -max
    set result {}
    foreach pin [sta::endpoints] {
        dict set result [get_full_name $pin] [list [slack_of $pin max] [slack_of $pin min]]
    }
    return $result
}

# An endpoint that one side lacks counts as untimed there
proc slacks_at {slacks name} {
    if {[dict exists $slacks $name]} {
        return [dict get $slacks $name]
    }
    return {INF INF}
}

proc slack_moved {before after} {
    if {$before eq "INF" || $after eq "INF"} {
        return [expr {$before ne $after}]
    }
    return [expr {abs($before - $after) > 0.01}]
}

# {pin-to-pin edge {role arcs group}} for every edge that a constant
# disables. Edges into registers, macros and ports are grouped as endpoints
# are, and edges through other cells by the cell's function, without its
# drive.
proc constant_edges {} {
    set result {}
    foreach edge [sta::disabled_edges_sorted] {
        if {![$edge is_disabled_constant]} {
            continue
        }
        set to [$edge to_pin]
        set name [get_full_name $to]
        set key "[get_full_name [$edge from_pin]] $name"
        dict set result $key [list [$edge role] [llength [$edge timing_arcs]] $to]
    }
    return $result
}

proc edge_group {pin} {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port] || [string first {$} $name] >= 0 || [regexp {^u_(part|lane)_\d+/} $name]} {
        return [group_of $name]
    }
    set cell [[[$pin instance] cell] name]
    return "[regsub {x[0-9p]+_ASAP7.*$} $cell {}] cells"
}

proc object_name {object} {
    if {[catch {get_full_name $object} name]} {
        set name [get_name $object]
    }
    return $name
}

# Launch clock of a path end, read from its path's tag ("index scene
# ^max clock ^ ..."), or "" for an unclocked start
proc launch_clock {end} {
    if {[regexp {^\S+ \S+ [\^v](?:max|min) (\S+) [\^v] } [[$end path] tag] -> clock]} {
        return $clock
    }
    return ""
}

# {end {launch capture}} of the ends that an exception reaches
namespace eval exceptions {
    variable clocks_of_end {}
}

# OpenSTA finds no path through the pin at which the path ends, so pins
# under -through are also searched as ends under the same -from, and an end
# found that way counts where the exception's -to takes it.
proc reached_ends {exception} {
    lassign [exceptions::path_keys $exception] sides keys
    set as_ends {}
    set targets {}
    set other {}
    foreach {key value} $keys {
        switch -- $key {
            -through {
                lappend as_ends -to $value
            }
            -to {
                set targets [lmap object $value {object_name $object}]
            }
            default {
                lappend other $key $value
            }
        }
    }
    set found {}
    foreach side [exceptions::sides $exception] {
        foreach end [find_timing_paths {*}$keys -path_delay $side -group_path_count 100000000 \
                -endpoint_path_count 1] {
            dict set found [get_full_name [$end pin]] 1
            note_clocks $end
        }
        if {![llength $as_ends]} {
            continue
        }
        foreach end [find_timing_paths {*}$other {*}$as_ends -path_delay $side -group_path_count 100000000 \
                -endpoint_path_count 1] {
            set name [get_full_name [$end pin]]
            set clock [expr {[catch {get_name [$end target_clk]} clock_name] ? "" : $clock_name}]
            if {![llength $targets] || $clock in $targets || $name in $targets} {
                dict set found $name 1
                note_clocks $end
            }
        }
    }
    return [dict keys $found]
}

proc note_clocks {end} {
    set capture [expr {[catch {get_name [$end target_clk]} name] ? "" : $name}]
    dict set exceptions::clocks_of_end [get_full_name [$end pin]] [list [launch_clock $end] $capture]
}

# Ends inside one clock, "launch to capture" each, among those reached
proc inside_one_clock {ends} {
    set inside {}
    foreach name $ends {
        lassign [dict get $exceptions::clocks_of_end $name] launch capture
        if {$launch ne "" && $launch eq $capture} {
            dict incr inside "$launch to $capture"
        }
    }
    return $inside
}

# Baseline
set baseline [all_slacks]
set baseline_edges [constant_edges]
puts [format "top_exceptions %s: %s, %d endpoints, %d exceptions" $tag $design [dict size $baseline] [llength $exceptions::found]]

set endpoint_file [open $out/${tag}_endpoints.tsv w]
puts $endpoint_file [join {exception site side endpoint group slack_with slack_without} \t]
set edge_file [open $out/${tag}_arcs.tsv w]
puts $edge_file [join {exception site from to role arcs group} \t]
set report [open $out/${tag}.rpt w]
puts $report "Exceptions of rast_top, $tag, $design"
puts $report "Slack in ps. 'moved' counts endpoints whose worst setup or hold slack changes when the exception alone is taken out;"
puts $report "'reached' counts endpoints with at least one path inside its -from, -through and -to;"
puts $report "'in one' counts the reached endpoints whose path starts and ends on the same clock."
puts $report ""

# Each exception alone
# An endpoint whose worst setup or hold slack moves when the exception is
# taken out is counted under it. So is every endpoint with any path inside
# its -from, -through and -to, because an exception can reach an endpoint
# without deciding its worst path.
set failures {}
set summary {}
set under {}
set under_reached {}
set number 0
foreach exception $exceptions::found {
    incr number
    set site [dict get $exception site]
    exceptions::take_out $exception
    set without [all_slacks]
    set moved {}
    set moved_side {max 0 min 0}
    set untimed {max 0 min 0}
    foreach name [lsort -unique [concat [dict keys $baseline] [dict keys $without]]] {
        set changed 0
        foreach side {max min} with [slacks_at $baseline $name] without_slack [slacks_at $without $name] {
            if {[slack_moved $with $without_slack]} {
                if {$side ni [exceptions::sides $exception]} {
                    lappend failures "$site took out more than its own side: $side slack of $name moved"
                }
                puts $endpoint_file [join [list $number $site $side $name [group_of $name] $with $without_slack] \t]
                dict incr moved_side $side
                set changed 1
                if {$with eq "INF"} {
                    dict incr untimed $side
                }
            }
        }
        if {$changed} {
            dict incr moved [group_of $name]
            dict set under $name 1
        }
    }

    set freed {}
    set freed_edges 0
    set reached {}
    set inside_count 0
    if {[dict get $exception command] in {set_case_analysis set_disable_timing}} {
        set reached_count [tcl::mathop::+ 0 {*}[dict values $moved]]
        set under_reached [dict merge $under_reached $under]
        set now_edges [constant_edges]
        dict for {key value} $baseline_edges {
            if {[dict exists $now_edges $key]} {
                continue
            }
            lassign $key from to
            lassign $value role arcs pin
            incr freed_edges
            set group [edge_group $pin]
            puts $edge_file [join [list $number $site $from $to $role $arcs $group] \t]
            dict incr freed "$role\t$group" $arcs
        }
    } else {
        set exceptions::clocks_of_end {}
        set ends [reached_ends $exception]
        foreach name $ends {
            dict incr reached [group_of $name]
            dict set under_reached $name 1
        }
        set reached_count [tcl::mathop::+ 0 {*}[dict values $reached]]

        # A path exception inside one clock needs a proof or a bench
        # assertion, and none of this design's has one, so each such end fails.
        set inside [inside_one_clock $ends]
        set inside_count [tcl::mathop::+ 0 {*}[dict values $inside]]
        dict for {pair count} $inside {
            lappend failures "$site excepts $count ends inside one clock ($pair): [dict get $exception text]"
            puts [format "top_exceptions %s exception %d %s inside one clock %s %d" $tag $number $site $pair $count]
        }
    }
    exceptions::put_back $exception

    set moved_count [tcl::mathop::+ 0 {*}[dict values $moved]]
    if {$moved_count == 0 && $reached_count == 0} {
        lappend failures "$site covers no endpoint: [dict get $exception text]"
    }
    lappend summary [list $number $site [dict get $exception text] [dict get $moved_side max] [dict get $moved_side min] \
        $moved_count $reached_count "[dict get $untimed max]/[dict get $untimed min]" $inside_count]

    puts $report [format "Exception %d, %s" $number $site]
    puts $report "  [dict get $exception text]"
    puts $report [format "  moved %d endpoints (setup %d, hold %d), untimed with it: setup %d, hold %d; reached %d" \
        $moved_count [dict get $moved_side max] [dict get $moved_side min] \
        [dict get $untimed max] [dict get $untimed min] $reached_count]
    foreach group [lsort [dict keys [dict merge $moved $reached]]] {
        set moved_in [expr {[dict exists $moved $group] ? [dict get $moved $group] : 0}]
        set reached_in [expr {[dict exists $reached $group] ? [dict get $reached $group] : ""}]
        puts $report [format "    %6d %6s  %s" $moved_in $reached_in $group]
    }
    if {[dict size $freed]} {
        puts $report [format "  %d edges with %d timing arcs are disabled by this constant alone (arcs, role, group):" \
            $freed_edges [tcl::mathop::+ {*}[dict values $freed]]]
        foreach key [lsort [dict keys $freed]] {
            lassign [split $key \t] role group
            puts $report [format "    %6d  %-12s %s" [dict get $freed $key] $role $group]
        }
    }
    puts $report ""
}
close $endpoint_file
close $edge_file

# The constraints must be as read once every exception is back
set restored [all_slacks]
foreach name [lsort -unique [concat [dict keys $baseline] [dict keys $restored]]] {
    foreach with [slacks_at $baseline $name] again [slacks_at $restored $name] {
        if {[slack_moved $with $again]} {
            lappend failures "slack of $name is $again after the exceptions were put back, $with before"
            break
        }
    }
}

# Summary
puts $report "Summary"
puts $report [format "  %-3s %-24s %7s %7s %9s %8s %11s %7s  %s" # site setup hold endpoints reached untimed "in one" command]
foreach row $summary {
    lassign $row number site text setup hold moved reached untimed inside
    puts $report [format "  %-3d %-24s %7d %7d %9d %8d %11s %7d  %s" $number $site $setup $hold $moved $reached $untimed $inside $text]
    puts [format "top_exceptions %s exception %d %s moved %d reached %d inside one clock %d" $tag $number $site $moved $reached $inside]
}
puts $report [format "  endpoints %d, moved by at least one exception %d, reached by at least one %d" \
    [dict size $baseline] [dict size $under] [dict size $under_reached]]
puts [format "top_exceptions %s endpoints %d moved %d reached %d" $tag [dict size $baseline] [dict size $under] [dict size $under_reached]]

# Crossings timed as one clock
# A path between two clocks that no exception covers is timed as if the
# clocks were related. Such ends are listed by group. Only the worst path
# of each end is looked at.
puts $report ""
puts $report "Ends between two clocks whose worst path no exception covers"
foreach launch [all_clocks] {
    foreach capture [all_clocks] {
        if {[get_name $launch] eq [get_name $capture]} {
            continue
        }
        foreach side {max min} {
            set groups {}
            foreach end [find_timing_paths -from $launch -to $capture -path_delay $side -group_path_count 100000000 \
                    -endpoint_path_count 1] {
                if {![$end is_unconstrained] && ![$end is_path_delay]} {
                    dict incr groups [group_of [get_full_name [$end pin]]]
                }
            }
            set count [tcl::mathop::+ 0 {*}[dict values $groups]]
            puts $report [format "  %s to %s, %s: %d" [get_name $launch] [get_name $capture] $side $count]
            foreach group [lsort [dict keys $groups]] {
                puts $report [format "    %6d  %s" [dict get $groups $group] $group]
            }
            puts [format "top_exceptions %s uncovered %s to %s %s %d" $tag [get_name $launch] [get_name $capture] $side $count]
        }
    }
}

# Partition and lane resets
# Each pin must have a timed setup and hold path from the core reset
# synchronizer's output at this corner.
if {[info exists ::env(EXCEPTIONS_RESET_FROM)] && $::env(EXCEPTIONS_RESET_FROM) ne ""} {
    set sources [get_cells -quiet $::env(EXCEPTIONS_RESET_FROM)]
    set targets [get_pins -quiet $::env(EXCEPTIONS_RESET_TO)]
    if {![llength $sources] || ![llength $targets]} {
        lappend failures "reset check: $::env(EXCEPTIONS_RESET_FROM) or $::env(EXCEPTIONS_RESET_TO) matches nothing"
        set targets {}
    }
    set reset_file [open $out/${tag}_reset.rpt w]
    puts $reset_file "Paths from [join [lmap cell $sources {get_full_name $cell}]] to the partition and lane resets, $tag, $design"
    puts $reset_file [format "%-20s %10s %10s" pin setup hold]
    set timed 0
    foreach pin $targets {
        set row [list [get_full_name $pin]]
        foreach side {max min} {
            set ends [find_timing_paths -from $sources -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
                lappend row untimed
                lappend failures "reset check: no timed $side path from $::env(EXCEPTIONS_RESET_FROM) to [get_full_name $pin]"
            } else {
                lappend row [format %.1f [sta::time_sta_ui [[lindex $ends 0] slack]]]
                incr timed
            }
        }
        puts $reset_file [format "%-20s %10s %10s" {*}$row]
    }
    close $reset_file
    puts [format "top_exceptions %s reset pins %d timed paths %d" $tag [llength $targets] $timed]
    if {[llength $targets]} {
        foreach side {max min} {
            report_checks -from $sources -to [lindex $targets 0] -path_delay $side -fields {fanout cap slew} -digits 1 \
                >> $out/${tag}_reset.rpt
        }
    }
}
close $report

foreach failure $failures {
    puts "top_exceptions FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "top_exceptions done"
