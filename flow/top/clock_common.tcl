# Queries and edits for the top's clock tree steps

namespace eval clock_tree {
    variable built_instances {}
    variable built_nets {}
}

proc clock_tree::microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc clock_tree::instances_of_master {master prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [regexp "${prefix}(\\d+)\$" [$inst getName] -> index]} {
            dict set found $index $inst
        }
    }
    return $found
}

proc clock_tree::port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc clock_tree::pin_location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    return [list [microns $x] [microns $y]]
}

proc clock_tree::output_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
            return [$mterm getName]
        }
    }
    error "clock_tree: [$master getName] has no output"
}

proc clock_tree::input_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            return [$mterm getName]
        }
    }
    error "clock_tree: [$master getName] has no input"
}

proc clock_tree::clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "clock_tree: [$inst getName] has no clock input"
}

# Clock tree delay inside the partition, from its Liberty view
# The first entry of each table (the sharpest edge at the pin) is taken,
# because the tap buffer stands beside the pin.
proc clock_tree::partition_insertion {view pin} {
    set file [open $view]
    set text [read $file]
    close $file
    set pattern "pin\\s*\\(\\s*\"?${pin}\"?\\s*\\)\\s*"
    append pattern {\{}
    if {![regexp -indices $pattern $text found]} {
        error "clock_tree: $view has no pin $pin"
    }
    set block [group_body $text [lindex $found 1]]
    set delays {}
    set start 0
    while {[regexp -indices -start $start {timing\s*\(\s*\)\s*\{} $block found]} {
        set timing [group_body $block [lindex $found 1]]
        set start [expr {[lindex $found 1] + [string length $timing]}]
        if {![regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $timing -> side]} continue
        if {![regexp {cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*"([^"]*)"} $timing -> values]} {
            error "clock_tree: the ${side}_clock_tree_path of $pin in $view has no cell_rise table"
        }
        dict set delays $side [lindex [split $values ,] 0]
    }
    if {![dict exists $delays min] || ![dict exists $delays max]} {
        error "clock_tree: $view gives no min and max clock tree path for $pin"
    }
    set low [dict get $delays min]
    set high [dict get $delays max]
    if {$high <= 0} {
        error "clock_tree: $view gives $pin no clock tree delay, so it was written before the partition had a tree"
    }
    return [dict create range [list $low $high] mean [expr {($low + $high) / 2.0}]]
}

# Text of a Liberty group whose opening brace is at the index given
proc clock_tree::group_body {text open} {
    set depth 0
    set length [string length $text]
    for {set index $open} {$index < $length} {incr index} {
        switch -- [string index $text $index] {
            "\{" { incr depth }
            "\}" {
                incr depth -1
                if {$depth == 0} {
                    return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
                }
            }
        }
    }
    error "clock_tree: unbalanced Liberty group"
}

# Registers that reach a pin, or that a pin reaches, through logic alone
proc clock_tree::registers_before {iterm} {
    return [trace_registers $iterm isOutputSignal isInputSignal]
}

proc clock_tree::registers_after {iterm} {
    return [trace_registers $iterm isInputSignal isOutputSignal]
}

proc clock_tree::trace_registers {iterm toward onward} {
    set found {}
    set seen {}
    set pending [list [$iterm getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach other [$net getITerms] {
            if {![$other $toward]} continue
            set inst [$other getInst]
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} continue
            if {[$master isSequential]} {
                dict set found $inst 1
                continue
            }
            foreach next [$inst getITerms] {
                if {[$next $onward]} {
                    lappend pending [$next getNet]
                }
            }
        }
    }
    return [dict keys $found]
}

# The sink on a clock net through which a register is clocked: the register
# itself, or the clock gate (or the first of several) in front of it
proc clock_tree::sink_on {register clock_net} {
    set inst $register
    while {1} {
        set net [[clock_input $inst] getNet]
        if {$net eq $clock_net} {
            return $inst
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set found ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                set found $iterm
            }
        }
        if {$found eq ""} {
            return ""
        }
    }
}

# Nets behind the clock gates on the nets given, and behind gates on those
proc clock_tree::gated_clock_nets {nets} {
    set found {}
    set pending $nets
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] ne "CORE"} continue
            foreach out [$inst getITerms] {
                if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                set gated [$out getNet]
                if {[is_clock_net $gated] && [lsearch -exact $found $gated] < 0} {
                    lappend found $gated
                    lappend pending $gated
                }
            }
        }
    }
    return $found
}

# A net is a clock net when some register or gate takes it on its clock pin
proc clock_tree::is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

proc clock_tree::place_near {inst location} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign $location x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# One clock buffer at a place, driving a new net
proc clock_tree::clock_buffer {master name location input_net output_name} {
    variable built_instances
    variable built_nets
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} {
        error "clock_tree: could not create $name"
    }
    place_near $inst $location
    set output [odb::dbNet_create $block $output_name]
    $output setSigType CLOCK
    [$inst findITerm [input_pin $master]] connect $input_net
    [$inst findITerm [output_pin $master]] connect $output
    lappend built_instances $inst
    lappend built_nets $output
    return $inst
}

# Straight run of buffers from one point to another
# The last buffer stands at the end, none are further apart than spacing,
# and the net of the last buffer is returned.
proc clock_tree::clock_wire {input_net master name from to spacing} {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
    set net $input_net
    for {set step 1} {$step <= $count} {incr step} {
        set share [expr {double($step) / $count}]
        set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
        set suffix [expr {$count > 1 ? "_$step" : ""}]
        set inst [clock_buffer $master clock_${name}$suffix $location $net ${name}$suffix]
        set net [[$inst findITerm [output_pin $master]] getNet]
    }
    return $net
}

# Clock arrival of the rising edge at a pin, midway between early and late,
# in the session's time unit
proc clock_tree::arrival {pin corner} {
    with_output_to_variable report { report_arrival -scene $corner -digits 4 $pin }
    if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        error "clock_tree: no rising clock arrival at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins and macro clock pins below a clock net, through the
# tree's buffers and the clock gates. The timer tells which outputs carry the
# clock, so the clocks must be defined.
proc clock_tree::sinks_below {net} {
    set registers {}
    set macros {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getType] ne "CORE"} {
                lappend macros $iterm
                continue
            }
            set outputs {}
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [sta::is_clock [get_pins [pin_name $out]]]} {
                    lappend outputs [$out getNet]
                }
            }
            if {[llength $outputs]} {
                lappend pending {*}$outputs
            } elseif {[$master isSequential] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
                lappend registers $iterm
            }
        }
    }
    return [list $registers $macros]
}

proc clock_tree::pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean, earliest and latest arrival over pins
proc clock_tree::spread {iterms corner} {
    set times {}
    foreach iterm $iterms {
        lappend times [arrival [get_pins [pin_name $iterm]] $corner]
    }
    if {![llength $times]} {
        error "clock_tree: no pins to measure"
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

# Buffers of a delayed tap's chain from the source net on, and the source
proc clock_tree::chain {kind p} {
    set block [ord::get_db_block]
    set last [$block findInst clock_${kind}_${p}_0]
    if {$last eq "NULL"} {
        error "clock_tree: no delayed tap $kind $p in this database"
    }
    set buffers [list $last]
    while {1} {
        set input [[$last findITerm [input_pin [$last getMaster]]] getNet]
        set driver [[$input getFirstOutput] getInst]
        if {![string match clock_${kind}_${p}_* [$driver getName]]} {
            return [list [lreverse $buffers] $input]
        }
        lappend buffers $driver
        set last $driver
    }
}

# One more stage at the head of a chain
proc clock_tree::add_stage {kind p} {
    lassign [chain $kind $p] buffers source
    set head [lindex $buffers 0]
    set master [[ord::get_db] findMaster $::env(CLOCK_DELAY_CELL)]
    set index 0
    foreach buffer $buffers {
        regexp {_(\d+)$} [$buffer getName] -> number
        set index [expr {max($index, $number + 1)}]
    }
    set input [$head findITerm [input_pin [$head getMaster]]]
    set inst [clock_buffer $master clock_${kind}_${p}_$index [pin_location $input] $source clk_${kind}_${p}_$index]
    $input disconnect
    $input connect [[$inst findITerm [output_pin $master]] getNet]
    return $inst
}

# One stage fewer, never the last buffer, which drives the tree
proc clock_tree::remove_stage {kind p} {
    lassign [chain $kind $p] buffers source
    if {[llength $buffers] < 2} {
        return 0
    }
    variable built_instances
    variable built_nets
    lassign $buffers head next
    set net [[$head findITerm [output_pin [$head getMaster]]] getNet]
    set built_instances [lsearch -all -inline -not -exact $built_instances $head]
    set built_nets [lsearch -all -inline -not -exact $built_nets $net]
    set input [$next findITerm [input_pin [$next getMaster]]]
    $input disconnect
    odb::dbInst_destroy $head
    odb::dbNet_destroy $net
    $input connect $source
    return 1
}

# Clock arrivals at the partition pins, the delayed taps, the lanes and the
# clk_en registers, with setup and hold, at every corner
proc clock_tree::report_structure {file} {
    set block [ord::get_db_block]
    set partitions [instances_of_master rast_part u_part_]
    set views [dict create slow $::env(PART_TIMING_VIEW)]
    if {[info exists ::env(PART_TIMING_VIEW_FAST)] && [file exists $::env(PART_TIMING_VIEW_FAST)]} {
        dict set views fast $::env(PART_TIMING_VIEW_FAST)
    }
    set out [open $file w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        set pins {}
        puts $out "corner $corner"
        puts $out [format "%-4s %8s %8s %8s %19s %8s %19s %8s" part pin clk_en inside boundary lane logic ""]
        foreach p [lsort -integer [dict keys $partitions]] {
            set tap [$block findNet clk_part_$p]
            set pin ""
            set enable ""
            foreach iterm [$tap getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[$inst getName] eq "u_part_$p"} {
                    set pin [arrival [get_pins [pin_name $iterm]] $corner]
                    set clock_pin [[$iterm getMTerm] getName]
                } elseif {[[$inst getMaster] isSequential]} {
                    set enable [arrival [get_pins [pin_name $iterm]] $corner]
                }
            }
            lappend pins $pin
            set inside "-"
            if {[dict exists $views $corner]} {
                set inside [format %.1f [expr {$pin + [dict get [partition_insertion [dict get $views $corner] $clock_pin] mean]}]]
            }
            lassign [sinks_below [$block findNet clk_boundary_$p]] registers macros
            lassign [spread $registers $corner] boundary_mean boundary_low boundary_high
            lassign [sinks_below [$block findNet clk_lane_$p]] registers macros
            lassign [spread $macros $corner] lane
            set logic "       -            "
            set logic_net [$block findNet clk_logic_$p]
            if {$logic_net ne "NULL"} {
                lassign [sinks_below $logic_net] registers macros
                set logic [format "%8.1f %4.0f-%-6.0f" {*}[spread $registers $corner]]
            }
            puts $out [format "%-4d %8.1f %8.1f %8s %8.1f %4.0f-%-6.0f %8.1f %s" $p $pin $enable $inside \
                $boundary_mean $boundary_low $boundary_high $lane $logic]
        }
        puts $out [format "partition pin skew %.1f" [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}]]
        foreach {tap name} {0 wake 1 vertex} {
            set wake_net [$block findNet clk_wake_$tap]
            if {$wake_net ne "NULL"} {
                lassign [sinks_below $wake_net] registers macros
                puts $out [format "%s tap %.1f (%.1f to %.1f), %d registers" $name {*}[spread $registers $corner] [llength $registers]]
            }
        }
        puts $out [format "setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" \
            [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
            [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
        puts $out ""
    }
    close $out
    set in [open $file]
    puts -nonewline [read $in]
    close $in
}

# Delay from input to output of a one-input cell on the clock
proc clock_tree::cell_delay {inst corner} {
    set master [$inst getMaster]
    set input [get_pins [pin_name [$inst findITerm [input_pin $master]]]]
    set output [get_pins [pin_name [$inst findITerm [output_pin $master]]]]
    return [expr {[arrival $output $corner] - [arrival $input $corner]}]
}
