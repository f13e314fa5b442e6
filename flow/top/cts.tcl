# rast_top after the stock tree builder

source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set corner $::env(CLOCK_TRIM_CORNER)
set partitions [clock_tree::instances_of_master rast_part u_part_]

foreach iterm [[$block findNet clk_part_0] getITerms] {
    if {[[$iterm getInst] getName] eq "u_part_0"} {
        set clock_pin_name [[$iterm getMTerm] getName]
    }
}
set insertion [dict get [clock_tree::partition_insertion $::env(PART_TIMING_VIEW) $clock_pin_name] mean]

# Lane delay stages
# The lanes sit on the ungated branch, so that little clock runs while the
# core is stopped, and they lead their partitions. Each lane's tap gets
# CLOCK_LANE_STAGES delay stages, which the lane reset from the spine needs
# (its setup into the lane is 310 ps). The partition's coverage budgets allow
# for both the lead and the stages.
foreach p [lsort -integer [dict keys $partitions]] {
    for {set stage 0} {$stage < $::env(CLOCK_LANE_STAGES)} {incr stage} {
        clock_tree::add_stage lane $p
    }
}
detailed_placement

# Trim the chains
# Each chain gets stages until the mean clock arrival of its registers meets
# its partition pin's arrival plus the partition's insertion at
# CLOCK_TRIM_CORNER. A chain never gets shorter than its first buffer, so a
# tap that comes out late stays so and shows in the report. A logic tap gets
# no stage that would take it past its target, because it cannot lose one
# again. Until a chain has an added stage to measure, a stage is taken to be
# CLOCK_DELAY_STAGE. The wake tap aims at CLOCK_WAKE_TARGET and the vertex
# tap, which runs on from it, at CLOCK_VERTEX_TARGET.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set stage_delay {}
for {set round 1} {$round <= $::env(CLOCK_TRIM_ROUNDS)} {incr round} {
    set changes 0
    set means {}
    foreach p [lsort -integer [dict keys $partitions]] {
        foreach kind {boundary logic} {
            set net [$block findNet clk_${kind}_$p]
            if {$net eq "NULL"} continue
            lassign [clock_tree::sinks_below $net] registers macros
            dict set means $kind $p [clock_tree::spread [concat $registers $macros] $corner]
        }
    }
    lassign [clock_tree::sinks_below [$block findNet clk_wake_1]] vertex_registers macros
    lassign [clock_tree::sinks_below [$block findNet clk_wake_0]] registers macros
    set registers [lmap iterm $registers { expr {$iterm in $vertex_registers ? [continue] : $iterm} }]
    dict set means wake 0 [clock_tree::spread $registers $corner]
    dict set means wake 1 [clock_tree::spread $vertex_registers $corner]
    set latest_logic [tcl::mathfunc::max {*}[lmap {p spread} [dict get $means logic] { lindex $spread 0 }]]
    foreach kind {boundary logic wake} {
        foreach p [lsort -integer [dict keys [dict get $means $kind]]] {
            lassign [clock_tree::chain $kind $p] buffers source
            lassign [dict get $means $kind $p] mean low high
            if {$kind eq "wake"} {
                set target [lindex [list $::env(CLOCK_WAKE_TARGET) $::env(CLOCK_VERTEX_TARGET)] $p]
            } else {
                set target [expr {[clock_tree::arrival [get_pins u_part_$p/$clock_pin_name] $corner] + $insertion}]
            }
            if {$kind eq "logic" && $::env(CLOCK_ALIGN_LOGIC)} {
                set target [expr {max($target, $latest_logic)}]
            }
            if {[llength $buffers] > 1} {
                dict set stage_delay $kind [clock_tree::cell_delay [lindex $buffers 0] $corner]
            } elseif {![dict exists $stage_delay $kind]} {
                dict set stage_delay $kind $::env(CLOCK_DELAY_STAGE)
            }
            if {$kind ne "logic"} {
                set steps [expr {round(($target - $mean) / [dict get $stage_delay $kind])}]
            } else {
                set steps [expr {int(floor(($target - $mean) / [dict get $stage_delay $kind]))}]
            }
            puts [format "cts: round %d %s tap %d, %d stages, mean %.1f (%.1f to %.1f) against %.1f, %+d" \
                $round $kind $p [llength $buffers] $mean $low $high $target $steps]
            for {} {$steps > 0} {incr steps -1} {
                clock_tree::add_stage $kind $p
                incr changes
            }
            for {} {$steps < 0 && $kind ne "logic"} {incr steps} {
                incr changes [clock_tree::remove_stage $kind $p]
            }
        }
    }
    if {!$changes} break
    detailed_placement
    estimate_parasitics -placement
}

# Useful skew into the binner's bounds
# The binner's y_min_c registers take the triangle's bounds from the
# assembler's out_y registers through some 0.82 ns of logic, the top's
# longest path, and their clock arrived 85 to 99 ps before that of out_y.
# Every path out of y_min_c kept over 290 ps. The clock gates of that bank
# therefore get CLOCK_SKEW_STAGES delay stages ahead of their clock pins.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
        set net ""
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} { set net [$input getNet] }
        }
        if {$net eq ""} { return "" }
    }
    return ""
}
set skew_gates {}
foreach inst [$block getInsts] {
    if {![string match {u_binner.y_min_c*} [$inst getName]]} continue
    set gate [clock_gate_of [$inst findITerm CLK]]
    if {$gate eq ""} {
        error "cts: no clock gate drives [$inst getName]"
    }
    if {$gate ni $skew_gates} { lappend skew_gates $gate }
}
if {![llength $skew_gates]} {
    error "cts: no y_min_c register of the binner found"
}
set stage 0
foreach gate $skew_gates {
    for {set count 0} {$count < $::env(CLOCK_SKEW_STAGES)} {incr count} {
        set name clock_skew_binner_$stage
        insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins [get_pins [$gate getName]/CLK] \
            -buffer_name $name -net_name ${name}_y
        incr stage
    }
}
puts "cts: [llength $skew_gates] clock gates of u_binner.y_min_c get $::env(CLOCK_SKEW_STAGES) delay stages each"
detailed_placement
estimate_parasitics -placement

# Hand-built cells and wires
set built {}
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend built [$inst getName]
    }
}
set_dont_touch $built
set wires {}
foreach net [$block getNets] {
    if {[regexp {^clk_(port|trunk|half|column|part|boundary_\d+_|lane_\d+_|logic_\d+_|wake_\d+_)} [$net getName]]} {
        lappend wires [$net getName]
    }
}
set_dont_touch $wires
puts "cts: [llength $built] hand-built clock cells and [llength $wires] of their nets held"

# Port budgets now count from the tree
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
clock_tree::report_structure $::env(REPORTS_DIR)/4_clock_structure.rpt

# Timing repair
repair_timing_helper
detailed_placement
estimate_parasitics -placement
clock_tree::report_structure $::env(REPORTS_DIR)/4_clock_structure_repaired.rpt
