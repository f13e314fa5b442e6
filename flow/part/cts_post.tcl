# rast_part after the clock tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc centre_of {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf buffers of the root gate's tree
# We walk down from the gate through the tree's buffers and inverters and keep
# the buffers that drive register clock pins without an inversion. The unit
# clock gates are not followed, because an SRAM must see the root-gated clock.
set gate [$block findInst u_root_gate.u_icg]
set leaves {}
set visited {}
set pending [list [list [[$gate findITerm GCLK] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set registers 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set out [$inst findITerm Y]
            if {[$out getNet] ne "NULL"} {
                lappend pending [list [$out getNet] [expr {$inverted ^ [regexp {^(INV|CKINV)} $master]}]]
            }
        } elseif {[regexp {^(SDFH|DFFH)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr registers
        }
    }
    if {!$registers || $inverted} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[$driver getMaster] getName]]} {
            lappend leaves $driver
        }
    }
}
if {![llength $leaves]} { utl::error FLW 9211 "the root gate's tree has no leaf buffer" }

# A buffer for each SRAM
# An SRAM clock pin loads as much as about fifty flops, so two of them on a
# leaf net broke its slew. Each SRAM gets a buffer of its own beside its clock
# pins, fed from the net that feeds the nearest leaf buffer, so that it sits
# at the same depth of the tree as the registers.
set sram_pins {}
foreach entry $::part_sram_clock_pins {
    lassign $entry inst_name pin_name
    dict lappend sram_pins $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $sram_pins {
    set sram [$block findInst $inst_name]
    set pin_box [[$sram findITerm [lindex $pin_names 0]] getBBox]
    lassign [centre_of $pin_box] x y

    set nearest {}
    foreach leaf $leaves {
        lassign [centre_of [$leaf getBBox]] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest [list $leaf $distance] }
    }
    set leaf [lindex $nearest 0]
    set feed [[$leaf findITerm A] getNet]
    regsub {^BUFx[0-9]+f?} [[$leaf getMaster] getName] BUFx8 master_name
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 9212 "no clock buffer $master_name" }

    set buffer [odb::dbInst_create $block $master clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names { [$sram findITerm $pin_name] connect $net }

    # beside the pin, outside the SRAM, for the legalizer to settle
    set sram_box [$sram getBBox]
    if {abs([$pin_box xMin] - [$sram_box xMin]) < abs([$pin_box xMax] - [$sram_box xMax])} {
        set buffer_x [expr {[$sram_box xMin] - [$master getWidth] - $dbu}]
    } else {
        set buffer_x [expr {[$sram_box xMax] + $dbu}]
    }
    $buffer setLocation $buffer_x [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    puts [format "Clock: %s {%s} on %s, fed beside %s" $inst_name $pin_names [$buffer getName] [$leaf getName]]
    incr index
}

# Constraints against the built tree
# The port delays count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(PART_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair, then legal places
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
