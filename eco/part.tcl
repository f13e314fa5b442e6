# rast_part functional ECO: a sticky MBIST fail flag per SRAM
#
# Runs on release 1.1's routed, filled database. Every start instance is
# locked, so only the patch's cells and the repair's buffers are placed, and
# fill is taken out only in the two windows where they go.

define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $::env(ECO_IN)
set ::clock_tree_built 1
foreach sdc $::env(ECO_SDC) { read_sdc $sdc }
set_propagated_clock [all_clocks]
source $::env(ECO_PLATFORM)/setRC.tcl
source $::env(ECO_EXTRACT)
set_dont_use $::env(ECO_DONT_USE)
source $::env(ECO_NODES)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_inst {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "eco: $pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
}

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is unconnected" }
    return $net
}

# Start state
# Every instance of the base keeps its place, and its status is put back at
# the end.
set start_status {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lappend start_status $inst [$inst getPlacementStatus]
}
set start_count [llength [$block getInsts]]

# Anchors
set fail_flop [find_inst {u_mbist.bist_fail$*}]
set leaf_clock [pin_net $fail_flop CLK]
set scan_enable [pin_net $fail_flop SE]
set fail_qn [pin_net $fail_flop QN]
# The scan path from bist_fail may pass hold buffers before the next flop's SI
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB)} $master]} {
            set found [scan_successor [[$inst findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}
set chain_next [scan_successor $fail_qn]
if {$chain_next eq ""} { error "eco: no scan input follows bist_fail" }
set chain_net [$chain_next getNet]
puts "eco: bist_fail's chain goes on to [[$chain_next getInst] getName]"
set anchor [$fail_flop getLocation]
set done_pin [lindex [[$block findBTerm bist_done] getBPins] 0]
set fail_pin [lindex [[$block findBTerm bist_fail] getBPins] 0]

# Fill windows
# Fill and decap cells within a window around u_mbist's flags and around the
# spine pins give way to the new cells, and new fill closes the rest.
proc clear_fill {x y half_width half_height} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![regexp {^(FILLER|DECAP)} [$master getName]]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $x - $half_width * $dbu || [$box xMin] > $x + $half_width * $dbu} continue
        if {[$box yMax] < $y - $half_height * $dbu || [$box yMin] > $y + $half_height * $dbu} continue
        odb::dbInst_destroy $inst
        incr removed
    }
    return $removed
}

global_route -start_incremental

# Each SRAM's mismatch is tapped beside the gate that drives it, so that the
# merged tree's nets gain one short stub each.
proc driver_location {name} {
    set net [find_net $name]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [[$iterm getInst] getLocation] }
    }
    error "eco: net $name has no driver"
}
foreach sram {list0 list1 cov0 cov1} {
    set tap($sram) [driver_location [lindex $mismatch_nets($sram) 0]]
}

set fill_removed [clear_fill [lindex $anchor 0] [lindex $anchor 1] 3 2.5]
foreach sram {list0 list1 cov0 cov1} {
    incr fill_removed [clear_fill [lindex $tap($sram) 0] [lindex $tap($sram) 1] 1.5 1]
}
set pin_box [$fail_pin getBBox]
incr fill_removed [clear_fill [$pin_box xMin] 0 1.5 1]
puts "eco: $fill_removed fill and decap cells taken out"

# Lock the start instances
foreach {inst status} $start_status {
    $inst setPlacementStatus LOCKED
}

# Patch
proc add_cell {name master_name location pins} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    foreach {pin net} $pins {
        if {$net eq ""} continue
        set db_net [$block findNet $net]
        if {$db_net eq "NULL"} { set db_net [odb::dbNet_create $block $net] }
        [$inst findITerm $pin] connect $db_net
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

proc net_name {net} { return [$net getName] }

# list0's check is split over three nets of the merged tree
add_cell eco_mismatch_list0 OR3x1_ASAP7_75t_R $tap(list0) \
    [list A [lindex $mismatch_nets(list0) 0] B [lindex $mismatch_nets(list0) 1] C [lindex $mismatch_nets(list0) 2] Y eco_mismatch_list0_y]
set mismatch(0) eco_mismatch_list0_y
set mismatch(1) $mismatch_nets(list1)
set mismatch(2) $mismatch_nets(cov0)
set mismatch(3) $mismatch_nets(cov1)
foreach name {list0 list1 cov0 cov1} {
    if {[llength $mismatch_nets($name)] != ($name eq "list0" ? 3 : 1)} {
        error "eco: $name has [llength $mismatch_nets($name)] mismatch nets"
    }
}

# Flags in scan order behind bist_fail
set scan_in [net_name $chain_net]
foreach sram {0 1 2 3} {
    # escaped as the base's register names are
    set flag "u_mbist.bist_fail_sram\\\[$sram\\\]"
    set qn eco_fail_sram_qn_$sram
    set value eco_fail_sram_$sram
    set near $tap([lindex {list0 list1 cov0 cov1} $sram])
    if {$sram < 2} {
        add_cell eco_hit_$sram AND2x2_ASAP7_75t_R $near \
            [list A $control_net(check_valid) B $mismatch($sram) Y eco_hit_${sram}_y]
    } else {
        add_cell eco_hit_$sram AND3x1_ASAP7_75t_R $near \
            [list A $control_net(check_valid) B $control_net(check_cov) C $mismatch($sram) Y eco_hit_${sram}_y]
    }
    add_cell eco_next_$sram OA21x2_ASAP7_75t_R $anchor \
        [list A1 $value A2 eco_hit_${sram}_y B $control_net(keep) Y eco_next_${sram}_y]
    add_cell "$flag\$_SDFF_PP0_" SDFHx1_ASAP7_75t_R $anchor \
        [list CLK [net_name $leaf_clock] D eco_next_${sram}_y SE [net_name $scan_enable] SI $scan_in QN $qn]
    add_cell eco_fail_sram_inv_$sram INVx1_ASAP7_75t_R $anchor [list A $qn Y $value]

    # Output port, beside bist_fail and bist_done on the spine edge
    set port "bist_fail_sram\[$sram\]"
    set port_net [odb::dbNet_create $block $port]
    set bterm [odb::dbBTerm_create $port_net $port]
    $bterm setIoType OUTPUT
    $bterm setSigType SIGNAL
    add_cell eco_output_$sram BUFx4_ASAP7_75t_R [list [expr {[$pin_box xMin]}] [expr {int(0.5 * $dbu)}]] \
        [list A $value Y $port]
    set scan_in $qn
}
$chain_next disconnect
$chain_next connect [find_net $scan_in]

# Pins on free M5 tracks of the spine edge, two tracks off the existing pins
# on either side of bist_fail and bist_done
set layer [[ord::get_db_tech] findLayer M5]
set pin_half [expr {([$pin_box xMax] - [$pin_box xMin]) / 2}]
set pin_top [$pin_box yMax]
set fail_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set done_box [$done_pin getBBox]
set done_x [expr {([$done_box xMin] + [$done_box xMax]) / 2}]
set pitch [expr {$done_x - $fail_x}]
set slots [list [expr {$fail_x - $pitch / 2}] [expr {$fail_x + $pitch / 2}] [expr {$done_x + $pitch / 2}] [expr {$done_x + 3 * $pitch / 2}]]
foreach sram {0 1 2 3} x $slots {
    set bterm [$block findBTerm "bist_fail_sram\[$sram\]"]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer [expr {$x - $pin_half}] 0 [expr {$x + $pin_half}] $pin_top
    $bpin setPlacementStatus FIRM
    set driver [$block findInst eco_output_$sram]
    $driver setLocation [expr {$x - 200}] [expr {int(0.5 * $dbu)}]
}

# Legalize the new cells only
detailed_placement
foreach {inst status} $start_status {
    $inst setPlacementStatus $status
}

# Route the new nets and the nets that gained pins
set touched [list $leaf_clock $scan_enable $chain_net [find_net $scan_in]]
foreach name [concat $mismatch_nets(list0) $mismatch(1) $mismatch(2) $mismatch(3) \
        $control_net(check_valid) $control_net(check_cov) $control_net(keep)] {
    lappend touched [find_net $name]
}
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC)

# Timing of the new and touched paths at both corners
eco_extract $::env(ECO_PLATFORM)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -through [get_nets eco_*] -corner slow -format full_clock_expanded
report_checks -path_delay min -through [get_nets eco_*] -corner fast -format full_clock_expanded
report_checks -path_delay min -to [get_pins {u_mbist.bist_fail_sram*/SI}] -corner fast

# Repair
# Only new cells may change. The start instances are held as they are, so
# the repair buffers the new and touched nets and sizes the patch's cells.
foreach {inst status} $start_status {
    $inst setDoNotTouch 1
    $inst setPlacementStatus LOCKED
}
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin -0.01
detailed_placement
foreach {inst status} $start_status {
    $inst setDoNotTouch 0
    $inst setPlacementStatus $status
}

# The repair sized and moved new cells, so every net on a new cell is
# routed again from its pins.
set start_set [dict create {*}$start_status]
foreach inst [$block getInsts] {
    if {[dict exists $start_set $inst] || [regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC)
eco_extract $::env(ECO_PLATFORM)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -format end -group_path_count 5
report_checks -path_delay min -corner fast -format end -group_path_count 5

filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

set added [expr {[llength [$block getInsts]] - $start_count}]
puts "eco: [llength [$block getInsts]] instances, $added more than the base"
write_db $::env(ECO_OUT)
