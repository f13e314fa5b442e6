# Delivered SDC of one level, mode and corner, from the committed constraints and the sign-off run

source [file join [file dirname [info script]] views_case.tcl]

set corner [string toupper $::env(VIEWS_SDC_CORNER)]
set mode $::env(VIEWS_SDC_MODE)
set source_sdc $::env(VIEWS_SDC_SOURCE)
set out $::env(VIEWS_SDC_OUT)

foreach lib $::env(VIEWS_SDC_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_SDC_NETLIST)
link_design $::env(VIEWS_SDC_TOP)
read_spef $::env(VIEWS_SDC_SPEF)

# Source constraints
# The source takes its port references from procedures outside the views.
# Here the reference names the clock alone, and the arrival is added below.
set handle [open $source_sdc]
set lines [split [read -nonewline $handle] "\n"]
close $handle
set readable [lmap line $lines {expr {[regexp {^\s*source\s} $line] ? "" : $line}}]
set copy [file rootname $out].source.sdc
set handle [open $copy w]
puts $handle [join $readable "\n"]
close $handle

proc at_mean_arrival {clock} { return [list -clock $clock] }
read_sdc $copy
file delete $copy
set_propagated_clock [all_clocks]

# Case analysis
# A constant that reaches an enable of an integrated clock gate is moved off
# the port, onto the load pins where its paths leave the cone that feeds the
# enables. Elsewhere every pin keeps the value that the port constant gives.
set source_constants [views_constants]
set enables [views_held_enables]
set case_ports {}
set case_pins [dict create]
set cone [dict create]
if {[dict size $enables]} {
    set cone [views_enable_cone $source_constants $enables]
    set case_pins [views_case_pins $source_constants $cone]
    foreach line $lines {
        if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> value ports]} {
            foreach port $ports {
                if {[dict exists $cone $port]} {
                    lappend case_ports $port
                }
            }
        }
    }
    foreach port $case_ports { unset_case_analysis [get_ports $port] }
    sta::with_output_to_variable report { check_setup -verbose -no_input_delay }
    set undelayed {}
    foreach line [split $report "\n"] {
        if {[string trim $line] in $case_ports} { lappend undelayed [string trim $line] }
    }
    dict for {pin value} $case_pins { set_case_analysis $value [get_pins $pin] }
    set problems [views_case_differences $source_constants $cone [views_constants] [views_held_enables]]
    foreach problem $problems { puts "views_sdc: case analysis: $problem" }
    if {[llength $problems]} {
        error "the moved case analysis does not give the source's constants"
    }
}
set gates [lsort -unique [dict values $enables]]
puts "views_sdc: constant pins [dict size $source_constants], gates held [llength $gates], pins on their enable paths [dict size $cone], case pins [dict size $case_pins]"

# References as the sign-off run applied them
# The run writes the constraints of each mode and corner as it read them,
# with the register that its procedures took for each clock.
set applied [dict create]
set handle [open $::env(VIEWS_SDC_APPLIED)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^set_(input|output)_delay\s.*-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> kind clock pin]} {
        dict set applied $clock $pin 1
    }
}
close $handle

set references [dict create]
foreach line $lines {
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
        dict set references $variable $clock
    }
}

# Arrivals at the reference registers
# The mean over the registers is taken as the sign-off procedures do, midway
# between early and late arrival over the rising-edge registers with a logic
# function, for the record only.
sta::worst_slack_cmd max
set arrivals [dict create]
set modelled [dict create]
foreach clock [lsort -unique [dict values $references]] {
    if {![dict exists $applied $clock]} {
        error "no reference pin of $clock in $::env(VIEWS_SDC_APPLIED)"
    }
    set pins [dict keys [dict get $applied $clock]]
    if {[llength $pins] != 1} {
        error "[llength $pins] reference pins of $clock in $::env(VIEWS_SDC_APPLIED)"
    }
    set pin [lindex $pins 0]
    set early [get_property [get_pins $pin] arrival_min_rise]
    set late [get_property [get_pins $pin] arrival_max_rise]
    if {$early eq "" || $late eq ""} { error "no arrival of $clock at the reference $pin" }

    set sum 0.0
    set count 0
    foreach register [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $register]]
        set lib_name [get_full_name $lib_cell]
        if {![dict exists $modelled $lib_name]} {
            set functions [lmap port [get_lib_pins -of_objects $lib_cell -filter "direction==output"] {sta::LibertyPort_function $port}]
            dict set modelled $lib_name [expr {[string trim [join $functions ""]] ne ""}]
        }
        if {![dict get $modelled $lib_name]} continue
        set register_early [get_property $register arrival_min_rise]
        set register_late [get_property $register arrival_max_rise]
        if {$register_early eq "" || $register_late eq ""} continue
        set sum [expr {$sum + ($register_early + $register_late) / 2.0}]
        incr count
    }
    set mean [expr {$count ? $sum / $count : 0.0}]
    puts [format "views_sdc: %s reference %s early %.3f late %.3f, mean arrival %.3f ps over %d registers" \
        $clock $pin $early $late $mean $count]
    dict set arrivals $clock [dict create pin $pin early $early late $late mean $mean registers $count]
}

# Delivered text
set source_name [file tail $source_sdc]
set body $lines
if {[string match "#*" [lindex $lines 0]]} { set body [lrange $lines 1 end] }
set written [list \
    "# $::env(VIEWS_SDC_TOP), $mode mode at $corner, port budgets resolved (ps, fF)" \
    "# Written by scripts/views_sdc.tcl from $source_name and the sign-off run $::env(VIEWS_SDC_RUN)." \
    "# Read it with the $corner Liberty and the $corner SPEF of the same set."]
if {[string trim [lindex $body 0]] ne ""} { lappend written "" }

# The comment block right above the source line explains that line, and goes with it.
set kept {}
foreach line $body {
    if {[regexp {^\s*source\s} $line]} {
        while {[llength $kept] && [string match "#*" [string trim [lindex $kept end]]]} {
            set kept [lrange $kept 0 end-1]
        }
        continue
    }
    lappend kept $line
}
set body $kept

# Comment lines of at most 80 characters
proc comment {text} {
    set lines {}
    set line "#"
    foreach word [regexp -all -inline {\S+} $text] {
        if {[string length "$line $word"] > 80 && $line ne "#"} {
            lappend lines $line
            set line "#"
        }
        append line " " $word
    }
    lappend lines $line
    return $lines
}

proc reference_lines {clock arrival corner run} {
    return [list \
        [format "# %s reference: %s at %s, early %.3f ps (-min), late %.3f ps (-max), sign-off run %s" \
            $clock [dict get $arrival pin] $corner [dict get $arrival early] [dict get $arrival late] $run] \
        [format "# (mean arrival of %s over %d registers %.3f ps)" \
            $clock [dict get $arrival registers] [dict get $arrival mean]]]
}

set delay_pattern {^(\s*)(set_input_delay|set_output_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(-?[0-9.]+)\s+(.*)$}
set explained 0
set cased 0
foreach line $body {
    if {[regexp {^\s*source\s} $line]} continue
    if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} {
        if {!$explained} {
            lappend written "# Port delays" \
                "# The committed budgets count from the mean clock arrival at the registers. Here" \
                "# they count from the clock edge: the arrival at the register that sign-off took" \
                "# as its reference is added to each input budget and taken off each output budget," \
                "# the early arrival for -min and the late one for -max. A timer then finds the" \
                "# same port timing as with a -reference_pin to that register."
            foreach clock [lsort -unique [dict values $references]] {
                lappend written {*}[reference_lines $clock [dict get $arrivals $clock] $corner $::env(VIEWS_SDC_RUN)]
            }
            set explained 1
        }
        continue
    }

    set ports {}
    regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]\s*$} $line -> ports
    set moved 0
    foreach port $ports { if {$port in $case_ports} { set moved 1 } }
    if {$moved} {
        if {[llength $ports] > 1} { error "case analysis on several ports in one line: $line" }
        if {$cased} continue
        set cased 1
        set shown [lrange $gates 0 2]
        if {[llength $gates] > 3} { lappend shown "[expr {[llength $gates] - 3}] more" }
        set names [join $shown ", "]
        set port_names [join $case_ports ", "]
        set static "The port stays static in test mode, so its paths into the enables go untimed,\
            as with the constant on the port."
        if {[dict size $case_pins]} {
            lappend written {*}[comment "The constant of $port_names is set on the [dict size $case_pins] pins that it\
                selects rather than on the port. On the port it would also hold the enables of $names at 1, and a\
                timer then passes no clock edge through these gates, which test mode opens. $static"]
            foreach value {0 1} {
                set pins [lsort [dict keys [dict filter $case_pins value $value]]]
                if {![llength $pins]} continue
                lappend written "set_case_analysis $value \[get_pins \{"
                foreach pin $pins { lappend written "    $pin" }
                lappend written "\}\]"
            }
        } else {
            lappend written {*}[comment "The constant of $port_names reaches nothing but the enables of $names,\
                so it is left off. On the port it would hold these enables at 1, and a timer then passes no clock\
                edge through the gates, which test mode opens. $static"]
        }
        set clock [lindex [lsort [lmap item [all_clocks] {get_name $item}]] 0]
        foreach port $undelayed { lappend written "set_input_delay -clock $clock 0 \[get_ports $port\]" }
        foreach port $case_ports { lappend written "set_false_path -from \[get_ports $port\]" }
        continue
    }

    if {[regexp {\{\*\}\$(\w+)} $line -> variable]} {
        if {![regexp $delay_pattern $line -> indent command variable bound budget rest]} {
            error "cannot resolve the port delay: $line"
        }
        if {![dict exists $references $variable]} { error "no reference for \$$variable in: $line" }
        set clock [dict get $references $variable]
        set arrival [dict get $arrivals $clock [expr {$bound eq "-max" ? "late" : "early"}]]
        set delay [expr {$command eq "set_input_delay" ? $budget + $arrival : $budget - $arrival}]
        lappend written [format "%s%s -clock %s %s %.3f %s" $indent $command $clock $bound $delay $rest]
        continue
    }
    lappend written $line
}

lappend written "" "# Built clock trees" "set_propagated_clock \[all_clocks\]"

set handle [open $out w]
puts $handle [join $written "\n"]
close $handle
puts "views_sdc: wrote $out"
