# rast_top scan insertion

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 9201 "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Clock root
# The clock pin is followed back through clock gates, buffers and inverters
# to a port. Any other driver is an error, so no flop lands in the wrong chain.
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 64} {incr level} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$source findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Clock branch
# The clock gate nearest the flop on its way back to the port, or the port
# itself for a flop on an ungated branch.
proc clock_branch {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set level 0} {$level < 64} {incr level} {
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return "" }
        set source [$driver getInst]
        if {[string match ICG* [[$source getMaster] getName]]} { return [$source getName] }
        set net [[$source findITerm A] getNet]
    }
    return ""
}

# Loose ends
# Removes a net that has lost its last load, with the tie or buffer that
# drove it, and walks up through such buffers.
proc drop_dangling {net} {
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} return
        set driver NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} return
            set driver $iterm
        }
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $net
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(TIE|BUF|HB)} $master]} return
        set upstream NULL
        if {![string match TIE* $master]} { set upstream [[$inst findITerm A] getNet] }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Swap
# A new SDFH instance takes over the pins, place and name of each DFFHQN flop.
# Its SE pin goes to scan_en, and SI waits for the stitch.
proc swap_flops {} {
    set block [ord::get_db_block]
    set scan_enable [port_net scan_en]
    set swapped 0
    foreach old [instances_of DFFHQN*] {
        set master_name [[$old getMaster] getName]
        if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} $master_name -> drive flavour]} {
            utl::error FLW 9202 "no scan twin known for $master_name"
        }
        set master [[ord::get_db] findMaster SDFH$drive$flavour]
        if {$master eq "NULL"} { utl::error FLW 9203 "SDFH$drive$flavour is not loaded" }

        set name [$old getName]
        set new [odb::dbInst_create $block $master ${name}__scan]
        foreach pin {D CLK QN} {
            set net [[$old findITerm $pin] getNet]
            if {$net ne "NULL"} { [$new findITerm $pin] connect $net }
        }
        [$new findITerm SE] connect $scan_enable
        if {[$old getPlacementStatus] ne "NONE"} {
            $new setLocation {*}[$old getLocation]
            $new setOrient [$old getOrient]
            $new setPlacementStatus [$old getPlacementStatus]
        }
        odb::dbInst_destroy $old
        $new rename $name
        incr swapped
    }
    puts "Scan: $swapped flops swapped to SDFH"

    # ASAP7 has no scan flop with an asynchronous reset, so the reset
    # synchronizers' flops stay off the chains.
    set unscanned [dict create]
    foreach inst [concat [instances_of DFF*] [instances_of DHL*] [instances_of DLL*]] {
        dict incr unscanned [[$inst getMaster] getName]
    }
    dict for {master count} $unscanned {
        puts "Scan: $count $master flops stay off the chains"
    }

    # Synthesis ties the test enable of the clock gates that it infers low.
    # Those gates would stop the clock in shift, so their SE pins go to scan_en.
    set opened 0
    foreach gate [instances_of ICG*] {
        set enable [$gate findITerm SE]
        set net [$enable getNet]
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} continue
        $enable disconnect
        $enable connect $scan_enable
        incr opened
        drop_dangling $net
    }
    puts "Scan: $opened inferred clock gates take scan_en as test enable"
}

# Stitch
# Each clock domain gets one chain, clk from scan_in[0] to scan_out[0] and
# pclk from scan_in[1] to scan_out[1]. Its flops are visited column by
# column, up one column and down the next. A chain runs to the right through
# the upper half of the die and back through the lower half, so that it ends
# beside its scan_out pin at the left die edge. The partitions' chains are
# wired in the RTL. SDFH has only QN, so every flop on a chain inverts the
# shifted bit.
#
# Inside each 10 um stretch of a column, the flops of one clock gate follow
# each other. Between a gated and an ungated branch the built tree left about
# 40 ps of skew at FF, so with the chains in plain place order most of the
# top's 2,615 hold buffers went on SI pins in channel 0/1. Keeping each
# gate's flops together over the whole die instead made 455 scan nets longer
# than 50 um and overflowed the channel, so the grouping stays local.
proc stitch_chains {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set column [expr {5.4 * $dbu}]
    set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
    set domains {clk 0 pclk 1}

    set members [dict create clk {} pclk {}]
    set span [expr {10.0 * $dbu}]
    set branch_ids [dict create]
    foreach inst [instances_of SDFH*] {
        set root [clock_root $inst]
        if {![dict exists $domains $root]} {
            utl::error FLW 9204 "[$inst getName] is clocked from '$root', which has no chain"
        }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index [expr {int($x / $column)}]
        set key [expr {$index % 2 ? -$y : $y}]
        set stretch [expr {$index % 2 ? -int($y / $span) : int($y / $span)}]
        set lower [expr {$y < $middle}]
        set order [expr {$lower ? -$index : $index}]
        set branch [clock_branch $inst]
        if {![dict exists $branch_ids $branch]} {
            dict set branch_ids $branch [dict size $branch_ids]
        }
        dict lappend members $root [list $lower $order $stretch $inst [dict get $branch_ids $branch] $key]
    }

    dict for {root k} $domains {
        set flops [dict get $members $root]
        foreach field {5 4 2 1 0} {
            set flops [lsort -integer -index $field $flops]
        }
        set chain [lmap entry $flops { lindex $entry 3 }]
        set changes 0
        for {set i 1} {$i < [llength $flops]} {incr i} {
            if {[lindex $flops $i 4] != [lindex $flops $i-1 4]} { incr changes }
        }
        puts "Scan: chain $k ($root) changes clock branch $changes times"
        if {[llength $chain] < 2} { utl::error FLW 9205 "scan chain $k ($root) has [llength $chain] flops" }

        # A chain must not end on the first stage of a synchronizer, so the
        # last flop that is not one is moved to the end.
        set pattern $::env(TOP_SYNC_FIRST_STAGE)
        for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
            if {![string match $pattern [[lindex $chain $i] getName]]} break
        }
        if {$i < 0} { utl::error FLW 9206 "scan chain $k holds only synchronizer first stages" }
        set chain [linsert [lreplace $chain $i $i] end [lindex $chain $i]]

        # Scan out leaves its tie for the last flop's output.
        set out_bterm [$block findBTerm scan_out\[$k\]]
        if {$out_bterm eq "NULL"} { utl::error FLW 9207 "no port scan_out\[$k\]" }
        set tied [$out_bterm getNet]
        if {$tied ne "NULL"} {
            $out_bterm disconnect
            drop_dangling $tied
        }

        # A tie net that other tied pins share keeps the port's name, which
        # a Verilog netlist would read as the port with a second driver.
        set leftover [$block findNet "scan_out\[$k\]"]
        if {$leftover ne "NULL"} {
            $leftover rename scan_out_${k}_tie
        }

        set previous [port_net scan_in\[$k\]]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]__scan_q]
                [$inst findITerm QN] connect $previous
            }
        }
        $out_bterm connect $previous
        puts "Scan: chain $k ($root) has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
    }
}

proc unstitched_flops {} {
    set count 0
    foreach inst [instances_of SDFH*] {
        if {[[$inst findITerm SI] getNet] eq "NULL"} { incr count }
    }
    return $count
}

# The flow sources this file after the floorplan and again after global
# placement. Each call does the step that the design is ready for.
if {[llength [instances_of DFFHQN*]] > 0} {
    swap_flops
} elseif {[unstitched_flops] > 0} {
    set placed [lsearch -all -inline -not [lmap inst [instances_of SDFH*] { $inst getPlacementStatus }] NONE]
    if {[llength $placed] == 0} { utl::error FLW 9208 "scan flops have no places yet, so the chains can't be stitched" }
    stitch_chains
}
