# rast_top functional ECO: the per-SRAM MBIST result from the spine to APB
#
# Runs on release 1.1's routed top, read from its DEF with the patched
# partition's abstract, so that the partitions gain their four new pins. The
# gate-level patch (eco/top_patch.sv, synthesized on its own) is merged in:
# its registers become scan flops on the nearest fitting clock leaf, its
# inputs are the base's nets found below, and its outputs take over the
# next-state pins of the registers whose function changes. Every start
# instance is locked and held from the repairs.

foreach lef $::env(ECO_LEFS) { read_lef $lef }
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(ECO_FAST_LIBS) { read_liberty -corner fast $lib }
read_def $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_PLATFORM)/setRC.tcl
source $::env(ECO_EXTRACT)
set_dont_use $::env(ECO_DONT_USE)
source $::env(ECO_CELLS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Instances by name, without the escapes that names from the netlist carry,
# and registers also by their name up to the '$' of synthesis
set inst_index [dict create]
foreach inst [$block getInsts] {
    set plain [string map {\\ {}} [$inst getName]]
    dict lappend inst_index $plain $inst
    set cut [string first "\$" $plain]
    if {$cut > 0} { dict lappend inst_index "[string range $plain 0 [expr {$cut - 1}]]\$*" $inst }
}

proc find_inst {name} {
    global inst_index
    set found {}
    if {[dict exists $inst_index $name]} {
        foreach inst [dict get $inst_index $name] {
            # the tie cells that synthesis names after a register are left out
            if {[string match {*\$\*} $name] && [$inst findITerm QN] eq "NULL"} continue
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco: $name names [llength $found] instances"
    }
    return [lindex $found 0]
}

# Names of new instances carry the same escapes as the base's
proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is unconnected" }
    return $net
}

proc register_qn {name} {
    return [pin_net [find_inst "$name\$*"] QN]
}

# A port's signal behind its buffer
proc port_signal {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "eco: no port $name" }
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "eco: port $name does not reach one buffer"
    }
    return [pin_net [[lindex $loads 0] getInst] Y]
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Start state
set start_status {}
foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    lappend start_status $inst [$inst getPlacementStatus]
}

# The clock trunks run on M6 and M7. New wires beside them added up to 4 fF
# to a trunk net and moved every core leaf by 8 ps, so the ECO's signal
# routes stay on M2 to M5.
set_routing_layers -signal M2-M5 -clock M4-M7
set start_set [dict create {*}$start_status]

# Every net on a cell that is not a start instance is routed again from its
# pins: the patch's nets, the base nets that gained or lost a pin, and nets
# on cells that a repair sized or moved.
proc clear_new_wires {} {
    global start_set block
    set cleared 0
    foreach inst [$block getInsts] {
        if {[dict exists $start_set $inst] || [regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
    }
    puts "eco: wires of $cleared nets cleared for routing"
}

global_route -start_incremental
remove_fillers
foreach {inst status} $start_status {
    $inst setPlacementStatus LOCKED
}

# Clock roots
# A clock net is traced up through buffers to the first clock gate (the core
# gate u_core_gate or a unit's gate) or to the pclk port.
proc clock_root {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return "port [[lindex $bterms 0] getName]" }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "none" }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} { return "gate [$driver getName]" }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return "cell [$driver getName]" }
        set net [pin_net $driver A]
    }
    return "deep"
}

# The clock port behind a net, through buffers and clock gates
proc clock_port {net} {
    for {set depth 0} {$depth < 80} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [[lindex $bterms 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "none" }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            set net [pin_net $driver CLK]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [pin_net $driver A]
        } else {
            return "none"
        }
    }
    return "none"
}

# Patch ports
# Inputs are the base's register outputs, port signals and the next-state
# nets that the patch takes over. Outputs are new nets for those pins.
set port_net [dict create]
dict set port_net rst_n [port_signal rst_n]
dict set port_net presetn [port_signal presetn]
dict set port_net test_mode [port_signal test_mode]
dict set port_net core_reset_qn [register_qn {u_core_reset.stages[1]}]
dict set port_net apb_reset_qn [register_qn {u_apb_reset.stages[1]}]
for {set bit 0} {$bit < 2} {incr bit} {
    dict set port_net "state_qn\[$bit\]" [register_qn "u_bist_ctl.state\[$bit\]"]
}
for {set bit 0} {$bit < 4} {incr bit} {
    dict set port_net "hold_count_qn\[$bit\]" [register_qn "u_bist_ctl.hold_count\[$bit\]"]
}
dict set port_net core_idle_qn [register_qn core_idle]
for {set p 0} {$p < 8} {incr p} {
    dict set port_net "done_dropped_qn\[$p\]" [register_qn "u_bist_ctl.done_dropped\[$p\]"]
    dict set port_net "done_seen_qn\[$p\]" [register_qn "u_spine.return_stage\[0\]\[$p\]\[5\]"]
}
for {set bit 0} {$bit < 12} {incr bit} {
    dict set port_net "paddr\[$bit\]" [port_signal "apb_paddr\[$bit\]"]
}
foreach {port name} {psel apb_psel penable apb_penable pwrite apb_pwrite} {
    dict set port_net $port [port_signal $name]
}
foreach {port register} {
    pready_q_qn u_apb_regs.pready_q
    ctrl_issued_qn u_apb_regs.ctrl_issued
    read_waiting_qn u_apb_regs.read_waiting
    read_refreshed_qn u_apb_regs.read_refreshed
    snapshot_valid_qn u_apb_regs.snapshot_valid
    stale_seen_qn {u_apb_regs.u_stale_sync.stages[1]}
    core_up_qn {u_apb_regs.u_core_up_sync.stages[1]}
    refresh_req_qn u_apb_regs.u_refresh.req
    ack_synced_qn {u_apb_regs.u_refresh.u_ack_sync.stages[1]}
} {
    dict set port_net $port [register_qn $register]
}

# Registers whose next state the patch takes over
set taken_over [list stale_next u_perf.snapshot_stale \
    pslverr_next u_apb_regs.pslverr pready_q_next u_apb_regs.pready_q \
    read_waiting_next u_apb_regs.read_waiting read_refreshed_next u_apb_regs.read_refreshed \
    ctrl_issued_next u_apb_regs.ctrl_issued]
for {set bit 0} {$bit < 32} {incr bit} {
    lappend taken_over "prdata_next\[$bit\]" "u_apb_regs.prdata\[$bit\]"
}
foreach {port register} $taken_over {
    set flop [find_inst "$register\$*"]
    set old [pin_net $flop D]
    set new [odb::dbNet_create $block eco_$port]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $new
    dict set port_net $port $new
    regsub {_next} $port {_next_old} old_port
    dict set port_net $old_port $old
}

# Partition pins
for {set p 0} {$p < 8} {incr p} {
    set part [find_inst "u_part_$p"]
    for {set sram 0} {$sram < 4} {incr sram} {
        set iterm [$part findITerm "bist_fail_sram\[$sram\]"]
        if {$iterm eq "NULL"} { error "eco: u_part_$p has no pin bist_fail_sram\[$sram\]" }
        set net [odb::dbNet_create $block "eco_part_fail_sram_${p}_$sram"]
        $iterm connect $net
        dict set port_net "part_fail_sram\[[expr {4 * $p + $sram}]\]" $net
    }
}

# New clock gates for the hold copy and the snapshot copy
set gate_buffers [dict create]
# Each takes the enable and test enable of the gate in front of the base's
# copies (the refresh, and the refresh's end in pclk), and a leaf of its own
# domain near those copies.
foreach {gate sibling domain} {eco_hold_gate u_perf.hold_status\[0\] clk eco_snap_gate u_apb_regs.snap_status\[0\] pclk} {
    set sibling_flop [find_inst "$sibling\$*"]
    set root [clock_root [pin_net $sibling_flop CLK]]
    if {![regexp {^gate (.*)$} $root -> base_gate_name]} { error "eco: $sibling is not behind a clock gate ($root)" }
    set base_gate [find_inst $base_gate_name]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster ICGx1_ASAP7_75t_R] $gate]
    [$inst findITerm ENA] connect [pin_net $base_gate ENA]
    [$inst findITerm SE] connect [pin_net $base_gate SE]
    set location [center $sibling_flop]
    [$inst findITerm CLK] connect [pin_net $base_gate CLK]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    # The gate drives one clock buffer, which drives the 32 flops
    set gate_out [odb::dbNet_create $block ${gate}_gclk]
    $gate_out setSigType CLOCK
    [$inst findITerm GCLK] connect $gate_out
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] ${gate}_buffer]
    [$buffer findITerm A] connect $gate_out
    set gated [odb::dbNet_create $block ${gate}_clk]
    $gated setSigType CLOCK
    [$buffer findITerm Y] connect $gated
    dict set gate_buffers $buffer $gated
    dict set port_net [expr {$domain eq "clk" ? "hold_clk" : "snap_clk"}] $gated
    puts "eco: $gate copies $base_gate_name's enable"
}

# Register names as the patched RTL gives them
proc register_name {name} {
    if {[regexp {^return_stage\[(\d+)\]\$} $name -> index]} {
        set column [expr {$index / 32}]
        set p [expr {($index / 4) % 8}]
        set sram [expr {$index % 4}]
        return "u_spine.return_stage\[$column\]\[$p\]\[[expr {7 + $sram}]\]\$_SDFFE_PP0P_"
    }
    foreach {prefix unit suffix} {bist_fail_sram u_bist_ctl {$_SDFFE_PP0P_} hold_fail_sram u_perf {$_DFFE_PP_} snap_fail_sram u_apb_regs {$_DFFE_PP_}} {
        if {[regexp "^$prefix\\\[(\\d+)\\\]\\\$" $name -> index]} {
            return "$unit.$prefix\[$index\]$suffix"
        }
    }
    error "eco: patch register $name has no place in the RTL"
}

# Each new register sits beside a base register of the same word or bank,
# its sibling, and takes the clock that the sibling's branch starts from
proc register_sibling {name} {
    if {[regexp {^u_spine\.return_stage\[(\d+)\]\[(\d+)\]} $name -> column p]} {
        return [find_inst "u_spine.return_stage\[$column\]\[$p\]\[6\]\$*"]
    }
    if {[regexp {^u_bist_ctl\.bist_fail_sram\[(\d+)\]} $name -> index]} {
        return [find_inst "u_bist_ctl.bist_fail_part\[[expr {$index / 4}]\]\$*"]
    }
    if {[regexp {^u_perf\.hold_fail_sram\[(\d+)\]} $name -> index]} {
        return [find_inst "u_perf.hold_status\[[expr {$index % 21}]\]\$*"]
    }
    if {[regexp {^u_apb_regs\.snap_fail_sram\[(\d+)\]} $name -> index]} {
        return [find_inst "u_apb_regs.snap_status\[[expr {$index % 21}]\]\$*"]
    }
    error "eco: no sibling for $name"
}

# The clock net that a sibling's branch starts from: its own leaf on the
# core gate's tree, or the input of the unit clock gate in front of it
proc branch_clock {inst} {
    set leaf [pin_net $inst CLK]
    set net $leaf
    for {set depth 0} {$depth < 40} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return $leaf }
        set master [[$driver getMaster] getName]
        if {[regexp {^ICG} $master]} {
            if {[string match u_core_gate.* [$driver getName]]} { return $leaf }
            return [pin_net $driver CLK]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} { return $leaf }
        set net [pin_net $driver A]
    }
    return $leaf
}

# Merge
# Flops become their scan twins. Nets of the patch's ports are the base's
# nets found above, and its own nets are new.
set new_cells {}
set new_flops {}
set flop_sibling [dict create]
foreach cell $patch_cells {
    lassign $cell name master_name pins
    if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
        set name [register_name $name]
        set master_name SDFH$drive$flavour
    } else {
        set name eco_$name
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "eco: no master $master_name" }
    set inst [odb::dbInst_create $block $master [escaped $name]]
    foreach {pin net_name} $pins {
        if {[dict exists $port_net $net_name]} {
            set net [dict get $port_net $net_name]
        } elseif {[string match eco_* $net_name]} {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $net_name] }
        } elseif {$net_name in {core_clk pclk}} {
            continue
        } else {
            error "eco: patch port $net_name has no net"
        }
        [$inst findITerm $pin] connect $net
    }
    lappend new_cells $inst
    if {[regexp {^SDFH} $master_name]} {
        lappend new_flops $inst
        set sibling [register_sibling $name]
        dict set flop_sibling $inst $sibling
        $inst setLocation {*}[center $sibling]
        $inst setPlacementStatus PLACED
    }
}
puts "eco: [llength $new_cells] patch cells, [llength $new_flops] flops"

# Clocks of the flops that the patch clocks from core_clk
# Each branch that a sibling starts from gets one small buffer on it, and
# the new flops hang on that buffer. A base leaf gains one buffer input and
# no flops, so its own flops keep their arrival to within a picosecond.
set taps [dict create]
proc clock_tap {net} {
    global taps block
    if {[dict exists $taps [$net getName]]} { return [dict get $taps [$net getName]] }
    set index [dict size $taps]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] eco_clock_tap_$index]
    [$tap findITerm A] connect $net
    set tap_net [odb::dbNet_create $block eco_clock_tap_${index}_y]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    dict set taps [$net getName] [list $tap $tap_net]
    return [list $tap $tap_net]
}
foreach flop $new_flops {
    if {[[$flop findITerm CLK] getNet] ne "NULL"} continue
    lassign [clock_tap [branch_clock [dict get $flop_sibling $flop]]] tap tap_net
    [$flop findITerm CLK] connect $tap_net
}

# Each tap and gate buffer sits among its flops
set clock_drivers $gate_buffers
dict for {name entry} $taps {
    dict set clock_drivers {*}$entry
}
dict for {tap tap_net} $clock_drivers {
    set x 0
    set y 0
    set count 0
    foreach iterm [$tap_net getITerms] {
        if {[$iterm getInst] eq $tap} continue
        lassign [center [$iterm getInst]] fx fy
        set x [expr {$x + $fx}]
        set y [expr {$y + $fy}]
        incr count
    }
    $tap setLocation [expr {$x / $count}] [expr {$y / $count}]
    $tap setPlacementStatus PLACED
}
puts "eco: [dict size $taps] clock taps"

# First places of the logic
# Each cell goes to the mean of the pins that it shares a small net with,
# those of base cells counted three times, over a few rounds. A cell on
# large nets only (the patch's reset tree) goes among all its loads.
proc pin_places {inst largest} {
    global start_set
    set places {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > $largest} continue
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner eq $inst || ![$owner isPlaced]} continue
            set weight [expr {[dict exists $start_set $owner] ? 3 : 1}]
            for {set copy 0} {$copy < $weight} {incr copy} { lappend places [center $owner] }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend places [list [$box xMin] [$box yMin]] [list [$box xMin] [$box yMin]] [list [$box xMin] [$box yMin]]
        }
    }
    return $places
}
set logic {}
foreach inst $new_cells {
    if {![$inst isPlaced]} { lappend logic $inst }
}
for {set round 0} {$round < 10} {incr round} {
    foreach inst $logic {
        set places [pin_places $inst 8]
        if {![llength $places]} { set places [pin_places $inst 100000] }
        if {![llength $places]} continue
        set x 0
        set y 0
        foreach place $places {
            set x [expr {$x + [lindex $place 0]}]
            set y [expr {$y + [lindex $place 1]}]
        }
        $inst setLocation [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
        $inst setPlacementStatus PLACED
    }
}

# Scan
# Each group of new flops joins its domain's chain after the chain flop
# nearest to the group, in order of distance from it, and ahead of that
# flop's old successor. Scan enable is that flop's own.
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            set found [scan_successor [pin_net $inst Y]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

set chain_flops(clk) {}
set chain_flops(pclk) {}
foreach inst [$block getInsts] {
    if {![regexp {^SDFH} [[$inst getMaster] getName]] || $inst in $new_flops} continue
    set si [[$inst findITerm SI] getNet]
    if {$si eq "NULL"} continue
    set port [clock_port [pin_net $inst CLK]]
    if {$port ni {clk pclk}} continue
    lappend chain_flops($port) $inst
}

proc join_chain {flops domain} {
    global chain_flops
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
        set sum_x [expr {$sum_x + [lindex [center $flop] 0]}]
        set sum_y [expr {$sum_y + [lindex [center $flop] 1]}]
    }
    set middle [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
    set best ""
    foreach flop $chain_flops($domain) {
        if {[scan_successor [pin_net $flop QN]] eq ""} continue
        set d [distance [center $flop] $middle]
        if {$best eq "" || $d < $best_distance} {
            set best $flop
            set best_distance $d
        }
    }
    set successor [scan_successor [pin_net $best QN]]
    set scan_net [$successor getNet]

    # The segment's scan enable comes through a buffer of its own on that
    # flop's enable net, which gains one pin in place of the segment's.
    global block
    set name eco_scan_enable_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect [pin_net $best SE]
    set enable [odb::dbNet_create $block ${name}_y]
    [$buffer findITerm Y] connect $enable
    $buffer setLocation {*}[center $best]
    $buffer setPlacementStatus PLACED
    set order [lsort -integer -index 0 [lmap flop $flops { list [distance [center $flop] [center $best]] $flop }]]
    foreach entry $order {
        set flop [lindex $entry 1]
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $scan_net
        set scan_net [pin_net $flop QN]
    }
    # The chain's old successor gets the segment's end through a buffer of
    # its own, so that hold repair can pad that hop alone.
    set name eco_scan_hop_[llength [$block getInsts]]
    set hop [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] $name]
    [$hop findITerm A] connect $scan_net
    set hop_net [odb::dbNet_create $block ${name}_y]
    [$hop findITerm Y] connect $hop_net
    $hop setLocation {*}[center [$successor getInst]]
    $hop setPlacementStatus PLACED
    $successor disconnect
    $successor connect $hop_net
    puts "eco: [llength $flops] flops join the $domain chain after [$best getName]"
}

set groups [dict create]
foreach flop $new_flops {
    set name [string map {\\ {}} [$flop getName]]
    if {[regexp {^u_spine\.return_stage\[(\d+)\]} $name -> column]} {
        set group spine_$column
    } else {
        regexp {^(u_\w+)\.} $name -> group
    }
    dict lappend groups $group $flop
}
dict for {group flops} $groups {
    join_chain $flops [expr {$group eq "u_apb_regs" ? "pclk" : "clk"}]
}

# Legalize the new cells only
detailed_placement
foreach {inst status} $start_status {
    $inst setPlacementStatus $status
}

# Route the new nets and the nets that gained or lost pins
clear_new_wires
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC)

# Timing of the new and changed paths at both corners
eco_extract $::env(ECO_PLATFORM)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -corner slow -format end -group_path_count 10
report_checks -path_delay min -corner fast -format end -group_path_count 10

# Repair
# Only new cells may change, and only new nets and nets that gained or lost
# a pin may get buffers. Start instances, clock nets and every other net are
# held as they are.
set free_nets [dict create]
set eco_insts {}
foreach inst [$block getInsts] {
    if {[string match eco_* [$inst getName]]} { lappend eco_insts $inst }
}
foreach inst [concat $new_cells $eco_insts] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        dict set free_nets [$net getName] 1
    }
}
foreach {port register} $taken_over {
    dict set free_nets [[dict get $port_net [regsub {_next} $port {_next_old}]] getName] 1
}
puts "eco: [dict size $free_nets] nets free for repair"

proc hold_start {held} {
    global start_status free_nets block
    foreach {inst status} $start_status {
        $inst setDoNotTouch $held
        $inst setPlacementStatus [expr {$held ? "LOCKED" : $status}]
    }
    foreach net [$block getNets] {
        if {$held && [dict exists $free_nets [$net getName]]} continue
        $net setDoNotTouch $held
    }
}

# Two rounds, each on the routed and extracted wires of the last
for {set round 1} {$round <= 2} {incr round} {
    hold_start 1
    global_route -start_incremental
    if {$round == 1} { repair_design }
    repair_timing -setup -setup_margin 10
    repair_timing -hold -hold_margin 2
    detailed_placement
    hold_start 0
    clear_new_wires
    global_route -end_incremental
    detailed_route -output_drc $::env(ECO_DRC)
    eco_extract $::env(ECO_PLATFORM)/rcx_patterns.rules
    puts "eco: repair round $round"
    report_worst_slack -max
    report_worst_slack -min
    report_checks -path_delay max -corner slow -format end -group_path_count 10
    report_checks -path_delay min -corner fast -format end -group_path_count 10
    # the repair's own buffers are free in the next round
    foreach inst [$block getInsts] {
        if {[dict exists $start_set $inst] || [regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { dict set free_nets [$net getName] 1 }
        }
    }
}

# A database read from DEF holds no supply rules, so they are given again as
# the grid script gives them.
filler_placement $::env(ECO_FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set file [open $::env(ECO_DRC)]
set markers [regexp -all -line {^violation type: } [read $file]]
close $file
puts "eco: [llength [$block getInsts]] instances, $markers rule markers after routing"
if {$markers > 0} {
    error "eco: $markers rule markers are left, see $::env(ECO_DRC)"
}
write_db $::env(ECO_OUT)
