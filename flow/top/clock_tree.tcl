# rast_top clock structure, built before the stock tree builder

source [file join [file dirname [info script]] clock_common.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set trunk_cell [$db findMaster $::env(CLOCK_TRUNK_CELL)]
set tap_cell [$db findMaster $::env(CLOCK_TAP_CELL)]
set delay_cell [$db findMaster $::env(CLOCK_DELAY_CELL)]
foreach {name master} [list CLOCK_TRUNK_CELL $trunk_cell CLOCK_TAP_CELL $tap_cell CLOCK_DELAY_CELL $delay_cell] {
    if {$master eq "NULL"} {
        error "clock_tree: $name names $::env($name), which no library holds"
    }
}

# Clock port, root gate, partitions and lanes
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
    error "clock_tree: the design has no port clk"
}
set clock_net [$clock_port getNet]

# The root gate is the clock gate on the port's net whose gated net reaches
# the partitions' clock pins. Everything on that net is the core clock.
set root_gate ""
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match ICG* [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
        if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
        foreach sink [[$out getNet] getITerms] {
            if {[[[$sink getInst] getMaster] getName] eq "rast_part"} {
                set root_gate $inst
                set core_net [$out getNet]
            }
        }
    }
}
if {$root_gate eq ""} {
    error "clock_tree: no clock gate on clk drives the partitions' clock pins"
}

# The clock-gate wrapper holds the smallest gate, which drove the first
# trunk buffer with a 354 ps edge and put 200 ps into the core clock's
# insertion. The root gate takes the strongest one.
set gate_master [$db findMaster $::env(CLOCK_GATE_CELL)]
if {$gate_master eq "NULL"} {
    error "clock_tree: CLOCK_GATE_CELL names $::env(CLOCK_GATE_CELL), which no library holds"
}
$root_gate swapMaster $gate_master
puts "clock_tree: root gate [$root_gate getName] drives [$core_net getName]"

set partitions [clock_tree::instances_of_master rast_part u_part_]
set lanes [clock_tree::instances_of_master ser_lane u_lane_]
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7} ||
    [lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
    error "clock_tree: expected partitions and lanes 0 to 7, found [dict keys $partitions] and [dict keys $lanes]"
}

# Partition clock pins and insertion delay
set pins {}
dict for {p part} $partitions {
    set found {}
    foreach iterm [$part getITerms] {
        if {[$iterm getNet] eq $core_net} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1} {
        error "clock_tree: [$part getName] has [llength $found] pins on [$core_net getName]"
    }
    dict set pins $p [lindex $found 0]
}
set clock_pin_name [[[dict get $pins 0] getMTerm] getName]
set insertion [clock_tree::partition_insertion $::env(PART_TIMING_VIEW) $clock_pin_name]
puts [format "clock_tree: partition insertion %.1f to %.1f ps in %s, delayed taps aim at %.1f ps" \
    {*}[dict get $insertion range] [file tail $::env(PART_TIMING_VIEW)] [dict get $insertion mean]]

# Spine and H-tree geometry
# The H-tree root is the centre of the eight pins rather than of the die, so
# that the two halves and the four columns get equal branches.
set upper_bottom 1e12
set lower_top -1e12
dict for {p part} $partitions {
    set box [$part getBBox]
    if {[$part getOrient] eq "R0"} {
        set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    } else {
        set lower_top [expr {max($lower_top, [$box yMax])}]
    }
}
set spine_y [expr {($upper_bottom + $lower_top) / 2.0 / $dbu}]

set columns {}
dict for {p iterm} $pins {
    lassign [clock_tree::pin_location $iterm] x y
    dict lappend columns [format %.2f $x] $p
}
set column_x [lsort -real [dict keys $columns]]
if {[llength $column_x] != 4 || [lsort -unique [lmap x $column_x { llength [dict get $columns $x] }]] ne {2}} {
    error "clock_tree: the partition clock pins do not stand in four columns of two: $columns"
}
set half_x [list [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}] \
    [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]]
set root_x [expr {([lindex $half_x 0] + [lindex $half_x 1]) / 2.0}]
set left_branch [expr {[lindex $half_x 0] - [lindex $column_x 0]}]
set right_branch [expr {[lindex $column_x 3] - [lindex $half_x 1]}]
if {abs($left_branch - $right_branch) > 0.5} {
    error "clock_tree: column branches of $left_branch and $right_branch um, so the H-tree would not be balanced"
}

# Port buffer and root gate
# The root gate stands beside the port buffer at the start of the trunk.
set spacing $::env(CLOCK_TRUNK_SPACING)
lassign [clock_tree::port_location $clock_port] port_x port_y
set port_buffer [clock_tree::clock_buffer $trunk_cell clock_port [list [expr {$port_x + 1.0}] $port_y] $clock_net clk_port]
set port_net [[$port_buffer findITerm [clock_tree::output_pin $trunk_cell]] getNet]
set gate_clock [clock_tree::clock_input $root_gate]
$gate_clock disconnect
$gate_clock connect $port_net
clock_tree::place_near $root_gate [list [expr {$port_x + $::env(CLOCK_GATE_OFFSET)}] $port_y]
set trunk_start [list [expr {$port_x + $::env(CLOCK_GATE_OFFSET) + 2.0}] $port_y]

# Trunk and H-tree, gated and ungated
# The core clock runs from the gate along the spine to the H-tree root, with
# a buffer at least every CLOCK_TRUNK_SPACING um, and on to the partition
# taps. The lanes keep serializing while the core is stopped, so their clock
# takes a second trunk and H-tree of the same shape from the port buffer, one
# row off the first.
set row_height [clock_tree::microns [[$tap_cell getSite] getHeight]]
set lane_offset [expr {2 * $row_height}]
set root_net [clock_tree::clock_wire $core_net $trunk_cell clk_trunk $trunk_start [list $root_x $spine_y] $spacing]
set lane_root_net [clock_tree::clock_wire $port_net $trunk_cell clk_trunk_lane \
    [list [lindex $trunk_start 0] [expr {$port_y + $lane_offset}]] [list $root_x [expr {$spine_y + $lane_offset}]] $spacing]
puts [format "clock_tree: trunks from %.2f to %.2f at y %.2f, halves at %s, columns at %s" $port_x $root_x $spine_y \
    [lmap x $half_x { format %.2f $x }] $column_x]

set column_nets {}
set lane_column_nets {}
foreach half {0 1} {
    set half_point [list [lindex $half_x $half] $spine_y]
    set half_net [clock_tree::clock_wire $root_net $trunk_cell clk_half_$half [list $root_x $spine_y] $half_point $spacing]
    set lane_half_point [list [lindex $half_x $half] [expr {$spine_y + $lane_offset}]]
    set lane_half_net [clock_tree::clock_wire $lane_root_net $trunk_cell clk_half_lane_$half \
        [list $root_x [expr {$spine_y + $lane_offset}]] $lane_half_point $spacing]
    foreach index [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
        dict set column_nets $index [clock_tree::clock_wire $half_net $trunk_cell clk_column_$index \
            $half_point [list [lindex $column_x $index] $spine_y] $spacing]
        dict set lane_column_nets $index [clock_tree::clock_wire $lane_half_net $trunk_cell clk_column_lane_$index \
            $lane_half_point [list [lindex $column_x $index] [expr {$spine_y + $lane_offset}]] $spacing]
    }
}

# Partition taps
# Each tap buffer stands in the spine row next to its partition's clock pin
# and drives that pin and the partition's clk_en register only.
set tap_nets {}
set tap_places {}
dict for {index column_net} $column_nets {
    foreach p [dict get $columns [lindex $column_x $index]] {
        set pin [dict get $pins $p]
        lassign [clock_tree::pin_location $pin] x y
        set inward [expr {$y > $spine_y ? -1 : 1}]
        set tap_y [expr {$y + $inward * 1.5 * $row_height}]
        set tap [clock_tree::clock_buffer $tap_cell clock_part_$p [list $x $tap_y] $column_net clk_part_$p]
        set tap_net [[$tap findITerm [clock_tree::output_pin $tap_cell]] getNet]
        $pin disconnect
        $pin connect $tap_net
        dict set tap_nets $p $tap_net
        dict set tap_places $p [list $x $tap_y $inward]
    }
}

# Boundary registers
# A register that drives a partition input, or that a partition output
# reaches, through logic alone is a boundary register of that partition, and
# so is the clock gate in front of it. The register that drives clk_en moves
# onto the partition's tap, beside its pin.
set clock_enable {}
set boundary {}
set boundary_pins {}
dict for {p part} $partitions {
    foreach iterm [$part getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq [dict get $tap_nets $p]} continue
        if {[$iterm isInputSignal]} {
            set registers [clock_tree::registers_before $iterm]
        } else {
            set registers [clock_tree::registers_after $iterm]
        }
        if {[[$iterm getMTerm] getName] eq "clk_en"} {
            if {[llength $registers] != 1} {
                error "clock_tree: [$part getName]/clk_en comes from [llength $registers] registers, not one"
            }
            dict set clock_enable $p [lindex $registers 0]
            continue
        }
        foreach register $registers {
            dict lappend boundary_pins $register [clock_tree::pin_location $iterm]
            set sink [clock_tree::sink_on $register $core_net]
            if {$sink ne ""} {
                dict set boundary $sink $p 1
            }
        }
    }
}

# Boundary registers beside their partitions
# The placer leaves some boundary registers far from their partition (the
# column 0 data stage stood some 260 um away), where no small tree can reach
# them in time. Each moves to the middle of the pins that it serves, on the
# spine side of them, and a clock gate in front of boundary registers to the
# middle of those. Legalizing below finds them free sites.
set gated {}
dict for {register locations} $boundary_pins {
    set x [expr {[tcl::mathop::+ {*}[lmap location $locations { lindex $location 0 }]] / [llength $locations]}]
    set y [expr {[tcl::mathop::+ {*}[lmap location $locations { lindex $location 1 }]] / [llength $locations]}]
    set y [expr {$y + ($y > $spine_y + 1 ? -2 : ($y < $spine_y - 1 ? 2 : 0)) * $row_height}]
    clock_tree::place_near $register [list $x $y]
    set sink [clock_tree::sink_on $register $core_net]
    if {$sink ne "" && $sink ne $register} {
        dict lappend gated $sink [list $x $y]
    }
}
dict for {gate locations} $gated {
    clock_tree::place_near $gate [list \
        [expr {[tcl::mathop::+ {*}[lmap location $locations { lindex $location 0 }]] / [llength $locations]}] \
        [expr {[tcl::mathop::+ {*}[lmap location $locations { lindex $location 1 }]] / [llength $locations]}]]
}
puts "clock_tree: [dict size $boundary_pins] boundary registers and [dict size $gated] of their clock gates moved beside the partitions"

# clk_en registers onto the partition taps
set held_registers {}
dict for {p register} $clock_enable {
    lassign [dict get $tap_places $p] x y inward
    set clock_pin [clock_tree::clock_input $register]
    $clock_pin disconnect
    $clock_pin connect [dict get $tap_nets $p]
    clock_tree::place_near $register [list [expr {$x + 1.0}] [expr {$y + $inward * $row_height}]]
    lappend held_registers $register
}

# Delayed taps
# Registers that talk to a partition are to be clocked when the partition's
# own registers are, so that hold into it needs no buffers. Each partition
# gets two delayed taps on the core clock: one from its tap for its boundary
# registers, and one from the column buffer for the other top registers
# nearest to it, whose deeper tree must start earlier. Its lane gets a tap
# of its own on the lane branch. Each chain starts as one strong buffer that
# drives the tree, and the post-tree step adds delay stages in front of it.
set boundary_nets {}
set lane_nets {}
set logic_nets {}
dict for {index column_net} $column_nets {
    foreach p [dict get $columns [lindex $column_x $index]] {
        lassign [dict get $tap_places $p] x y inward
        set buffer [clock_tree::clock_buffer $tap_cell clock_boundary_${p}_0 \
            [list [expr {$x - 1.0}] [expr {$y + $inward * $row_height}]] [dict get $tap_nets $p] clk_boundary_$p]
        dict set boundary_nets $p [[$buffer findITerm [clock_tree::output_pin $tap_cell]] getNet]
        set buffer [clock_tree::clock_buffer $tap_cell clock_lane_${p}_0 \
            [list [expr {$x - 3.0}] [expr {$y + 2 * $inward * $row_height}]] [dict get $lane_column_nets $index] clk_lane_$p]
        dict set lane_nets $p [[$buffer findITerm [clock_tree::output_pin $tap_cell]] getNet]
        set buffer [clock_tree::clock_buffer $tap_cell clock_logic_${p}_0 \
            [list [expr {$x + 2.0}] [expr {$y + 2 * $inward * $row_height}]] $column_net clk_logic_$p]
        dict set logic_nets $p [[$buffer findITerm [clock_tree::output_pin $tap_cell]] getNet]
    }
}

# Ungated registers
# The wake logic and the request synchronizers stay on the port's clock, so
# that a request or a vertex can start the core, on a delayed tap of their
# own near the gate, the wake tap. The falling-edge register that drives the
# gate's enable is on the wake tap too, beside the gate, so that it has half
# a cycle from the other wake registers, and half a cycle less the wake
# tap's delay to the gate's latch, which closes at the next rising edge at
# the port. The register that takes the vertex link's valid must wait for
# it, since the port budgets count from the mean clock arrival of the port
# registers, so it has a later tap of its own, the vertex tap, which runs on
# from the wake tap.
# The register that gathers the core's busy terms (CLOCK_BUSY_REGISTERS)
# joins the vertex tap as well. Its inputs come from logic tap registers
# clocked some 400 ps after the wake tap, and its OR tree reaches into the
# spine. On the wake tap it missed setup by 58 ps after the global route.
# From the vertex tap it still reaches the falling-edge register within the
# half cycle, as the vertex register does.
set ungated {}
set negative_edge {}
set vertex_registers {}
set busy_registers {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst eq $port_buffer || $inst eq $root_gate} continue
    set master [$inst getMaster]
    if {[$master getName] eq "ser_lane"} continue
    if {[string match $::env(CLOCK_VERTEX_REGISTERS) [$inst getName]]} {
        lappend vertex_registers $iterm
        continue
    }
    if {[string match $::env(CLOCK_BUSY_REGISTERS) [$inst getName]]} {
        lappend busy_registers $iterm
        continue
    }
    lappend ungated $iterm
    if {[$master isSequential] && [string match DFFL* [$master getName]]} {
        lappend negative_edge $inst
    }
}
if {![llength $negative_edge]} {
    error "clock_tree: no falling-edge register on clk for the root gate's enable"
}
if {![llength $vertex_registers]} {
    error "clock_tree: no register on clk matches CLOCK_VERTEX_REGISTERS ($::env(CLOCK_VERTEX_REGISTERS))"
}
if {![llength $busy_registers]} {
    error "clock_tree: no register on clk matches CLOCK_BUSY_REGISTERS ($::env(CLOCK_BUSY_REGISTERS))"
}
foreach inst $negative_edge {
    clock_tree::place_near $inst [list [expr {$port_x + $::env(CLOCK_GATE_OFFSET)}] [expr {$port_y + $row_height}]]
    lappend held_registers $inst
}
set wake_place [list [expr {$port_x + $::env(CLOCK_GATE_OFFSET) + 3.0}] [expr {$port_y + $row_height}]]
set buffer [clock_tree::clock_buffer $tap_cell clock_wake_0_0 $wake_place $port_net clk_wake_0]
set wake_net [[$buffer findITerm [clock_tree::output_pin $tap_cell]] getNet]
foreach iterm $ungated {
    $iterm disconnect
    $iterm connect $wake_net
}
set vertex_place [list [expr {$port_x + $::env(CLOCK_GATE_OFFSET) + 5.0}] [expr {$port_y + $row_height}]]
set buffer [clock_tree::clock_buffer $tap_cell clock_wake_1_0 $vertex_place $wake_net clk_wake_1]
set vertex_net [[$buffer findITerm [clock_tree::output_pin $tap_cell]] getNet]
foreach iterm [concat $vertex_registers $busy_registers] {
    $iterm disconnect
    $iterm connect $vertex_net
}
puts [format "clock_tree: %d sinks on the wake tap, %d of them on the falling edge beside the gate, %d on the vertex tap" \
    [llength $ungated] [llength $negative_edge] [expr {[llength $vertex_registers] + [llength $busy_registers]}]]

# Sinks onto the delayed taps
# Boundary registers and gates go to their partition's boundary tap, or to
# the nearer one where two partitions share them. Every other core clock
# sink goes to the logic tap of the nearest partition pin, and each lane to
# its own tap.
set moved {}
foreach iterm [concat [$core_net getITerms] [$clock_net getITerms]] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || $inst in [list $port_buffer $root_gate]} continue
    if {[string match clock_clk_trunk* [$inst getName]]} continue
    set taps $boundary_nets
    if {[[$inst getMaster] getName] eq "ser_lane" && [regexp {u_lane_(\d+)$} [$inst getName] -> p]} {
        set owners [list $p]
        set taps $lane_nets
    } elseif {[dict exists $boundary $inst]} {
        set owners [dict keys [dict get $boundary $inst]]
    } else {
        set owners [dict keys $partitions]
        set taps $logic_nets
    }
    lassign [clock_tree::pin_location $iterm] x y
    set best ""
    foreach p $owners {
        lassign [dict get $tap_places $p] tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $p
            set best_distance $distance
        }
    }
    set net [dict get $taps $best]
    $iterm disconnect
    $iterm connect $net
    dict incr moved [$net getName]
}
set stray {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $port_buffer} {
        lappend stray [clock_tree::pin_name $iterm]
    }
}
foreach iterm [$core_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && ![string match clock_clk_trunk* [$inst getName]]} {
        lappend stray [clock_tree::pin_name $iterm]
    }
}
if {[llength $stray]} {
    error "clock_tree: sinks left on the port or gate nets: [lrange $stray 0 9]"
}

# Delayed taps without sinks
# With the host units at the left, the logic taps of the right columns can
# be left with no register nearest to them. Such a tap is taken out again,
# and the later steps skip it.
foreach kind {boundary lane logic} {
    foreach p [lsort -integer [dict keys $partitions]] {
        if {[dict exists $moved clk_${kind}_$p]} continue
        dict set moved clk_${kind}_$p 0
        set buffer [$block findInst clock_${kind}_${p}_0]
        set net [$block findNet clk_${kind}_$p]
        set clock_tree::built_instances [lsearch -all -inline -not -exact $clock_tree::built_instances $buffer]
        set clock_tree::built_nets [lsearch -all -inline -not -exact $clock_tree::built_nets $net]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        dict unset ${kind}_nets $p
    }
}
foreach p [lsort -integer [dict keys $partitions]] {
    puts [format "clock_tree: partition %d tap holds %s, boundary tap %d sinks, lane tap %d, logic tap %d" \
        $p [[dict get $clock_enable $p] getName] [dict get $moved clk_boundary_$p] [dict get $moved clk_lane_$p] \
        [dict get $moved clk_logic_$p]]
}

# Legal places
# The hand-placed buffers and the clk_en registers are legalized with the
# rest and then held, so that neither the tree builder nor later legalizing
# moves them. They are kept from repair only once the chains are trimmed.
detailed_placement
foreach inst [concat $clock_tree::built_instances $held_registers] {
    $inst setPlacementStatus FIRM
}

# Trunk and H-tree wires
# The tap nets end on the partitions' narrow clock pins and keep the
# default rule. So does the lane branch. With its trunk and H-tree also at
# double width and spacing, the global route in the spine beside column 1
# was a track short.
set fixed_nets {}
foreach net $clock_tree::built_nets {
    if {[regexp {^clk_(port|trunk|half|column)} [$net getName]] && ![string match *_lane* [$net getName]]} {
        lappend fixed_nets $net
    }
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $fixed_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

# Trees behind the clock gates
# The nets behind the clock gates must be named, or they get no tree. Left
# out, their registers saw slews of up to 1.1 ns. Their trees are built here,
# before those of the taps, so that the builder counts each gate's own tree
# when it balances the taps. Built in one call with the taps, gated
# registers were clocked up to 178 ps after ungated ones at the fast corner,
# and hold repair needed more than twice the buffers.
set pclk_port [$block findBTerm pclk]
if {$pclk_port eq "NULL"} {
    error "clock_tree: the design has no port pclk"
}
set tree_nets [concat [dict values $boundary_nets] [dict values $lane_nets] [dict values $logic_nets] \
    [list $wake_net $vertex_net [$pclk_port getNet]]]
set gated_nets [clock_tree::gated_clock_nets $tree_nets]
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] \
    -max_skew $::env(CLOCK_TREE_MAX_SKEW) -repair_clock_nets
estimate_parasitics -placement

# Trees below the delayed taps and on pclk
# The flow builds these with the arguments in CTS_ARGS, which it reads after
# this step.
set ::env(CTS_ARGS) [list -clk_nets [lmap net $tree_nets { $net getName }] \
    -max_skew $::env(CLOCK_TREE_MAX_SKEW) -repair_clock_nets]
puts "clock_tree: [llength $clock_tree::built_instances] buffers placed by hand, [llength $gated_nets] gated trees built"
