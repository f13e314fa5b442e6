# Top-level units of rast_top's cells, and the nets that cross the die's cut lines

namespace eval top_units {}

# Unit of a named register or clock gate
# Flat synthesis keeps the hierarchical names of registers only, with the
# packed forward stages flattened to one index. A spine register belongs to
# the column of its stage. The die table's APB shadow and the counter
# snapshot are told apart from the other APB registers, because each of them
# talks mostly to one other unit.
proc top_units::unit_of_name {name} {
    set name [string map {\\ {}} $name]
    set widths {stage_data 98 stage_valid 8 stage_clk_en 8 stage_bist_start 1 reset_column 1 column_busy 1}
    if {[regexp {^u_spine\.([a-z_]+)\[(\d+)\]} $name -> kind index]} {
        if {$kind eq "return_stage"} {
            return spine_$index
        }
        if {[dict exists $widths $kind]} {
            return spine_[expr {$index / [dict get $widths $kind]}]
        }
    }
    if {[string match u_apb_regs.shadow_* $name]} {
        return u_apb_shadow
    }
    if {[string match u_apb_regs.snap_* $name]} {
        return u_apb_snapshot
    }
    if {[regexp {^(u_[a-z_]+)\.} $name -> unit]} {
        if {$unit in {u_core_reset u_wake_reset u_apb_reset u_apb_reset_seen}} {
            return u_sync
        }
        if {$unit eq "u_spine"} {
            return spine_0
        }
        return $unit
    }
    return ""
}

# Nets that tie units together
# Clocks, resets, scan and test controls reach every unit, so they say
# nothing about where a cell belongs.
proc top_units::is_local_net {net limit} {
    if {[$net getSigType] ni {SIGNAL}} {
        return 0
    }
    set count [$net getITermCount]
    if {$count < 2 || $count > $limit} {
        return 0
    }
    return [expr {![is_clock_net $net]}]
}

proc top_units::is_clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# Unit of every standard cell
# Registers with a unit in their name seed the units. An unnamed cell takes
# the unit that most of its labelled neighbours have, one ring of neighbours
# at a time, and the few that no ring reaches stay unnamed.
proc top_units::assign {{limit 24}} {
    set block [ord::get_db_block]
    set units [dict create]
    set free {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set unit [unit_of_name [$inst getName]]
        if {$unit ne ""} {
            dict set units $inst $unit
        } else {
            lappend free $inst
        }
    }

    # A clock gate goes with the registers behind it, whatever their number.
    set neighbours [dict create]
    foreach inst $free {
        set others {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            set gated [expr {[$iterm isOutputSignal] && [$net getSigType] eq "SIGNAL" && [is_clock_net $net]}]
            if {!$gated && ![is_local_net $net $limit]} continue
            foreach other [$net getITerms] {
                set peer [$other getInst]
                if {$peer ne $inst} {
                    lappend others $peer
                }
            }
        }
        dict set neighbours $inst $others
    }

    for {set ring 0} {$ring < 40 && [llength $free]} {incr ring} {
        set found {}
        set left {}
        foreach inst $free {
            set votes [dict create]
            foreach peer [dict get $neighbours $inst] {
                if {[dict exists $units $peer]} {
                    dict incr votes [dict get $units $peer]
                }
            }
            if {![dict size $votes]} {
                lappend left $inst
                continue
            }
            set best ""
            dict for {unit count} $votes {
                if {$best eq "" || $count > $best_count} {
                    set best $unit
                    set best_count $count
                }
            }
            lappend found $inst $best
        }
        foreach {inst unit} $found {
            dict set units $inst $unit
        }
        set free $left
        if {![llength $found]} break
    }
    foreach inst $free {
        dict set units $inst ""
    }
    return $units
}

# Signal nets whose pins lie on both sides of a vertical line
proc top_units::crossings {cuts} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set counts [dict create]
    foreach cut $cuts {
        dict set counts $cut 0
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK RESET SCAN}} continue
        set low 1e12
        set high -1e12
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                set box [[$iterm getInst] getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
            }
            set low [expr {min($low, $x)}]
            set high [expr {max($high, $x)}]
        }
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                set box [$bpin getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set low [expr {min($low, $x)}]
                set high [expr {max($high, $x)}]
            }
        }
        foreach cut $cuts {
            set line [expr {$cut * $dbu}]
            if {$low < $line && $high > $line} {
                dict incr counts $cut
            }
        }
    }
    return $counts
}

# Cut lines at the middle of every partition column and of every channel
# between columns, and at x = 240 um
proc top_units::cut_lines {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "rast_part" && [regexp {u_part_([0-3])$} [$inst getName] -> column]} {
            set box [$inst getBBox]
            dict set edges $column [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
        }
    }
    set cuts {240.0}
    for {set column 0} {$column < 4} {incr column} {
        lassign [dict get $edges $column] left right
        lappend cuts [format %.1f [expr {($left + $right) / 2}]]
        if {$column > 0} {
            lappend cuts [format %.1f [expr {([lindex [dict get $edges [expr {$column - 1}]] 1] + $left) / 2}]]
        }
    }
    return [lsort -real -unique $cuts]
}

# Cells added after the fences, repair buffers mostly, join the group that
# most of their neighbours are in, one ring at a time
proc top_units::join_groups {} {
    set block [ord::get_db_block]
    set free {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL" && ![$inst isFixed]} {
            lappend free $inst
        }
    }
    set joined 0
    for {set ring 0} {$ring < 20 && [llength $free]} {incr ring} {
        set found {}
        set left {}
        foreach inst $free {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > 64} continue
                foreach other [$net getITerms] {
                    set group [[$other getInst] getGroup]
                    if {$group ne "NULL" && [$other getInst] ne $inst} {
                        dict incr votes $group
                    }
                }
            }
            if {![dict size $votes]} {
                lappend left $inst
                continue
            }
            set best ""
            dict for {group count} $votes {
                if {$best eq "" || $count > $best_count} {
                    set best $group
                    set best_count $count
                }
            }
            lappend found $inst $best
        }
        foreach {inst group} $found {
            $group addInst $inst
            incr joined
        }
        set free $left
        if {![llength $found]} break
    }
    return [list $joined [llength $free]]
}
