# rast_part scan insertion

set block [ord::get_db_block]

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { utl::error FLW 9101 "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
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
            utl::error FLW 9102 "no scan twin known for $master_name"
        }
        set master [[ord::get_db] findMaster SDFH$drive$flavour]
        if {$master eq "NULL"} { utl::error FLW 9103 "SDFH$drive$flavour is not loaded" }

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

    # Synthesis ties the test enable of the clock gates that it infers low.
    # Those gates would stop the clock in shift, so their SE pins go to scan_en.
    set opened 0
    foreach gate [instances_of ICG*] {
        set enable [$gate findITerm SE]
        set net [$enable getNet]
        if {$net eq "NULL"} continue
        set ties {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        }
        if {![llength $ties]} continue
        $enable disconnect
        $enable connect $scan_enable
        incr opened
        if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy [lindex $ties 0]
            odb::dbNet_destroy $net
        }
    }
    puts "Scan: $opened inferred clock gates take scan_en as test enable"
}

# Stitch
# Once the flops have places, they are visited column by column, up one
# column and down the next, and the path is cut in half. The first half is
# chain 0 and the second chain 1, each from scan_in[k] to scan_out[k]. SDFH
# has only QN, which stores the complement of its input, so every flop on a
# chain inverts the shifted bit.
proc stitch_chains {} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set column [expr {5.4 * $dbu}]

    set flops {}
    foreach inst [instances_of SDFH*] {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set index [expr {int($x / $column)}]
        set key [expr {$index % 2 ? -$y : $y}]
        lappend flops [list $index $key $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]
    set path [lmap entry $flops { lindex $entry 2 }]

    set half [expr {([llength $path] + 1) / 2}]
    set chains [list [lrange $path 0 $half-1] [lrange $path $half end]]
    foreach chain $chains k {0 1} {
        if {[llength $chain] < 2} { utl::error FLW 9104 "scan chain $k has [llength $chain] flops" }

        # The chain ends on its flop nearest the scan_out pin, so that the
        # path from the last flop to the port stays short. The path is
        # rotated to start just after that flop, and one hop joins its old
        # end to its old start. Both scan pins stand side by side, so the
        # first flop is then near scan_in too.
        set out_pin [lindex [[$block findBTerm scan_out\[$k\]] getBPins] 0]
        set pin_box [$out_pin getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set nearest 0
        set best -1
        foreach inst $chain i [lsearch -all $chain *] {
            set box [$inst getBBox]
            set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
            if {$best < 0 || $distance < $best} {
                set best $distance
                set nearest $i
            }
        }
        set chain [concat [lrange $chain $nearest+1 end] [lrange $chain 0 $nearest]]
        puts "Scan: chain $k ends [format %.1f [expr {double($best) / $dbu}]] um from scan_out\[$k\]"

        # A chain must not end on the first stage of a synchronizer.
        set last [lindex $chain end]
        if {[string match $::env(PART_SYNC_FIRST_STAGE) [$last getName]]} {
            set chain [lreplace $chain end-1 end $last [lindex $chain end-1]]
        }

        # Scan out leaves its tie cell for the last flop's output.
        set out_bterm [$block findBTerm scan_out\[$k\]]
        set tied [$out_bterm getNet]
        if {$tied ne "NULL"} {
            $out_bterm disconnect
            set ties {}
            foreach iterm [$tied getITerms] {
                lappend ties [$iterm getInst]
                $iterm disconnect
            }
            odb::dbNet_destroy $tied
            foreach inst $ties {
                if {[string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
            }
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

        # Scan out gets a buffer of its own beside the last flop. The flow
        # buffered the ports before the chains existed, and a flop's QN on the
        # port would carry the load of the top's wire.
        set last [lindex $chain end]
        regexp {_ASAP7_75t_.*$} [[$last getMaster] getName] flavour
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2$flavour] scan_out_buffer_$k]
        set out_net [odb::dbNet_create $block scan_out_buffer_${k}_y]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $out_net
        $out_bterm connect $out_net
        $buffer setLocation {*}[$last getLocation]
        $buffer setPlacementStatus PLACED

        # The grid's connections were made before this cell existed.
        global_connect
        puts "Scan: chain $k has [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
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
    if {[llength $placed] == 0} { utl::error FLW 9105 "scan flops have no places yet, so the chains can't be stitched" }
    stitch_chains
}
