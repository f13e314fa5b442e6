# rast_top placement fences

source [file join [file dirname [info script]] units.tcl]

set block [ord::get_db_block]

proc fence_microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Columns and spine band
set partitions [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_part" && [regexp {u_part_(\d)$} [$inst getName] -> p]} {
        dict set partitions $p $inst
    }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
    error "fences: expected partitions u_part_0 to u_part_7, found [dict keys $partitions]"
}
set column_left {}
set column_right {}
for {set column 0} {$column < 4} {incr column} {
    set box [[dict get $partitions $column] getBBox]
    lappend column_left [fence_microns [$box xMin]]
    lappend column_right [fence_microns [$box xMax]]
}
set spine_bottom [fence_microns [[[dict get $partitions 4] getBBox] yMax]]
set spine_top [fence_microns [[[dict get $partitions 0] getBBox] yMin]]
set die_height [fence_microns [[$block getDieArea] yMax]]

# Spine pins of the partition
# The stage box spans the partition's pins on its spine edge with
# FENCE_STAGE_MARGIN on either side, in the partition's own frame. The lower
# row is mirrored about x, so both rows give the same span.
set master [[dict get $partitions 0] getMaster]
set pin_low 1e12
set pin_high -1e12
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    if {[$box yMin] > 1000} continue
    set pin_low [expr {min($pin_low, [fence_microns [$box xMin]])}]
    set pin_high [expr {max($pin_high, [fence_microns [$box xMax]])}]
}
if {$pin_low > $pin_high} {
    error "fences: rast_part has no pins on its spine edge"
}
set margin $::env(FENCE_STAGE_MARGIN)
set stage_boxes {}
for {set column 0} {$column < 4} {incr column} {
    set left [expr {[lindex $column_left $column] + $pin_low - $margin}]
    set right [expr {[lindex $column_left $column] + $pin_high + $margin}]
    dict set stage_boxes $column [list $left $spine_bottom $right $spine_top]
}

# Host box
# The partitions leave the top nothing but M7, which is vertical, so only the
# spine band and the die's edge bands carry east-west routes. Inside a band
# as narrow as the spine most of a unit's own wires would run east-west,
# where the spine has the only tracks, so the host units stand in the left
# die margin and leave the spine to the stages and the buses. The
# vertex path, the APB registers, counters, die table, BIST control and
# synchronizers share it, so that the 953-bit snapshot, the 736-bit shadow of
# the die table and the table's path into the transform stay inside it, and
# only the triangle bus, the per-partition controls and the status pulses
# run east along the spine.
#
# Units that talk to stage 0 crowd against the margin's right edge. Near the
# spine their cells stood in one column at x = 25.6 um, and the M3 tracks
# there, which the wires from the margin up into the spine need as well,
# overflowed. The fence therefore leaves the last 2.4 um of the margin free
# for 40 um above and below the spine.
set margin_right [lindex $column_left 0]
set clear_bottom [expr {$spine_bottom - 40}]
set clear_top [expr {$spine_top + 40}]
set fence_boxes [dict create west [list \
    [list 0 0 $margin_right $clear_bottom] \
    [list 0 $clear_bottom [expr {$margin_right - 2.4}] $clear_top] \
    [list 0 $clear_top $margin_right $die_height]]]
set fence_units [dict create west {u_vtx_in u_xform u_tri_asm u_binner u_apb_regs u_apb_shadow \
    u_apb_snapshot u_perf u_die_table u_bist_ctl u_sync u_wake u_core_gate}]

# Units of the cells
set units [top_units::assign]
set members [dict create spine_0 {} spine_1 {} spine_2 {} spine_3 {}]
set fence_of [dict create]
dict for {fence names} $fence_units {
    dict set members $fence {}
    foreach name $names {
        dict set fence_of $name $fence
    }
}
set unnamed 0
dict for {inst unit} $units {
    if {$unit eq ""} {
        incr unnamed
    } elseif {[string match spine_* $unit]} {
        dict lappend members $unit $inst
    } elseif {[dict exists $fence_of $unit]} {
        dict lappend members [dict get $fence_of $unit] $inst
    } else {
        error "fences: unit $unit has no fence"
    }
}

# Reset bypass muxes
# Each partition and lane takes its reset from its column's reset register
# through the scan bypass mux, whose other inputs are host pins. Left free,
# the mux for column 3 was drawn to the left margin, and the reset went
# across the die and back, 49 ps late at SS. Each mux joins its column.
foreach prefix {u_part_ u_lane_} {
    for {set p 0} {$p < 8} {incr p} {
        set net [[[$block findInst $prefix$p] findITerm rst_n] getNet]
        set mux ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set mux [$iterm getInst] }
        }
        if {$mux eq "" || [string match SDF* [[$mux getMaster] getName]]} continue
        set column spine_[expr {$p % 4}]
        dict for {fence list} $members {
            set at [lsearch -exact $list $mux]
            if {$at >= 0} { dict set members $fence [lreplace $list $at $at] }
        }
        if {[lsearch -exact [dict get $members $column] $mux] < 0} {
            dict lappend members $column $mux
            puts "fences: [$mux getName] drives $prefix$p/rst_n and joins $column"
        }
    }
}

# Nets shared by each pair of units
set pairs [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set seen {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $units $inst]} {
            set unit [dict get $units $inst]
        } else {
            set unit [$inst getName]
            regsub {^u_(part|lane)_\d$} $unit {u_\1} unit
        }
        if {$unit ne "" && $unit ni $seen} {
            lappend seen $unit
        }
    }
    set seen [lsort $seen]
    for {set i 0} {$i < [llength $seen]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $seen]} {incr j} {
            dict incr pairs "[lindex $seen $i] [lindex $seen $j]"
        }
    }
}
puts "fences: nets shared by unit pairs"
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    if {$count < 20} break
    puts [format "fences:   %-28s %5d" $pair $count]
}

# Regions and groups
# The regions are inclusive. Global placement lets other cells into them,
# but the legalizer keeps those out, so the buffers that the repair adds join
# a group before they are legalized, and the fences go once the placement is
# legal.
proc fence_region {name boxes instances} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    if {$region eq "NULL"} {
        error "fences: could not create region $name"
    }
    $region setRegionType INCLUSIVE
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $name]
    set cells 0.0
    foreach inst $instances {
        $group addInst $inst
        set master [$inst getMaster]
        set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts [format "fences: %-8s %5d cells, %7.1f um2 of cells in %7.1f um2 of boxes (%.0f%%)" \
        $name [llength $instances] $cells $area [expr {100.0 * $cells / $area}]]
}

dict for {fence boxes} $fence_boxes {
    fence_region $fence $boxes [dict get $members $fence]
}
for {set column 0} {$column < 4} {incr column} {
    fence_region spine_$column [list [dict get $stage_boxes $column]] [dict get $members spine_$column]
}
puts "fences: $unnamed cells belong to no unit and stay free"
