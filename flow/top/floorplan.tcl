# rast_top floorplan

set here [file dirname [info script]]
set block [ord::get_db_block]

set edge $::env(EDGE_MARGIN)
set left_margin $::env(LEFT_MARGIN)
set gaps $::env(PARTITION_GAPS)
if {[llength $gaps] != 3} {
    error "floorplan: PARTITION_GAPS gives [llength $gaps] gaps, not 3"
}
set spine $::env(SPINE_HEIGHT)
set clearance $::env(LANE_CLEARANCE)

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Pin centres of a master in microns, for the pins whose names match
proc pin_centres {master pattern} {
    set centres {}
    foreach mterm [$master getMTerms] {
        if {![string match $pattern [$mterm getName]]} continue
        set box [$mterm getBBox]
        lappend centres [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] \
            [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    }
    return $centres
}

# Instances by master
set partitions {}
set lanes {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rast_part" && [regexp {u_part_(\d+)$} [$inst getName] -> index]} {
        dict set partitions $index $inst
    } elseif {$master eq "ser_lane" && [regexp {u_lane_(\d+)$} [$inst getName] -> index]} {
        dict set lanes $index $inst
    }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: expected partitions u_part_0 to u_part_7, found [dict keys $partitions]"
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7}} {
    error "floorplan: expected lanes u_lane_0 to u_lane_7, found [dict keys $lanes]"
}

# Outlines
set part_master [[dict get $partitions 0] getMaster]
set lane_master [[dict get $lanes 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set lane_width [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]
set notch_width [expr {$lane_width + 2 * $clearance}]
set notch_height [expr {$lane_height + 2 * $clearance}]

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set needed_width [expr {4 * $part_width + [tcl::mathop::+ {*}$gaps] + $left_margin + $edge}]
set needed_height [expr {2 * $part_height + $spine + 2 * $edge}]
if {abs($needed_width - $die_width) > 0.01 || abs($needed_height - $die_height) > 0.01} {
    error "floorplan: die is $die_width x $die_height, the partitions need $needed_width x $needed_height"
}

# Notch corner in the partition's own frame
# The notch is the top-left or top-right corner of notch_width x notch_height.
# Its inner edges carry the cov_ pins, so the right corner is the one that
# holds none of them and has all of them within a micron of its inner edges.
set pins [pin_centres $part_master cov_*]
if {![llength $pins]} {
    error "floorplan: rast_part has no cov_ pins"
}
set notch_bottom [expr {$part_height - $notch_height}]
set found {}
foreach {notch_left edge_x} [list 1 $notch_width 0 [expr {$part_width - $notch_width}]] {
    set x_min [expr {$notch_left ? 0.0 : $edge_x}]
    set x_max [expr {$notch_left ? $edge_x : $part_width}]
    set fits 1
    foreach pin $pins {
        lassign $pin x y
        set inside [expr {$x > $x_min && $x < $x_max && $y > $notch_bottom}]
        set to_side [expr {$y >= $notch_bottom ? abs($x - $edge_x) : 1e9}]
        set to_floor [expr {$x >= $x_min && $x <= $x_max ? abs($y - $notch_bottom) : 1e9}]
        if {$inside || min($to_side, $to_floor) > 1.0} {
            set fits 0
            break
        }
    }
    if {$fits} {
        lappend found $notch_left
    }
}
if {[llength $found] != 1} {
    error "floorplan: the cov_ pins of rast_part mark no single notch corner (found [llength $found])"
}
set notch_left [lindex $found 0]
puts "floorplan: partition $part_width x $part_height, notch top [expr {$notch_left ? {left} : {right}}], $notch_width x $notch_height"

# Notch left open by the abstract
# The top routes the coverage nets into the notch on M4, so no obstruction of
# the partition may reach into it.
set notch_x0 [expr {$notch_left ? 0.0 : $part_width - $notch_width}]
set notch_x1 [expr {$notch_x0 + $notch_width}]
foreach box [$part_master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    if {[microns [$box xMax]] > $notch_x0 + 0.01 && [microns [$box xMin]] < $notch_x1 - 0.01 &&
        [microns [$box yMax]] > $notch_bottom + 0.01} {
        error "floorplan: rast_part has an obstruction on [$layer getName] inside its notch, so the lane can't be reached"
    }
}

# Lane orientation by row and notch side
# The lane view is drawn for the top-right notch of an upper-row partition.
set lane_orient [dict create \
    upper,0 R0 upper,1 MY \
    lower,0 MX lower,1 R180]

# Serial pins on the M5 tracks
# The lane's serial pins run vertically on M5, and the lane is placed as is,
# so it is moved by less than half a track pitch to put them on the top's M5
# tracks. Its clearance stays within 0.024 um of the nominal one.
set m5_grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
lassign [$m5_grid getGridPatternX 0] m5_origin m5_count m5_step
set serial_x [lindex [lindex [pin_centres $lane_master ser_p] 0] 0]
if {$serial_x eq ""} {
    error "floorplan: ser_lane has no pin ser_p"
}
set dbu [$block getDbUnitsPerMicron]

set spine_bottom [expr {$edge + $part_height}]
set spine_top [expr {$spine_bottom + $spine}]

# Partitions and lanes
# Partition p sits in column p % 4, in the upper row (R0) for p < 4 and in the
# lower row (MX) otherwise, so every spine edge faces the spine. The lane goes
# into its partition's notch with LANE_CLEARANCE on every side.
for {set p 0} {$p < 8} {incr p} {
    set column [expr {$p % 4}]
    set row [expr {$p < 4 ? "upper" : "lower"}]
    set part_x [expr {$left_margin + $column * $part_width + [tcl::mathop::+ 0 {*}[lrange $gaps 0 [expr {$column - 1}]]]}]
    set part_y [expr {$row eq "upper" ? $spine_top : $edge}]
    set part_orient [expr {$row eq "upper" ? "R0" : "MX"}]

    set part [dict get $partitions $p]
    place_macro -macro_name [$part getName] -location [list $part_x $part_y] -orientation $part_orient
    $part setPlacementStatus FIRM

    # Lane in the notch, die side up for the upper row and down for the lower
    set box [$part getBBox]
    set part_x [microns [$box xMin]]
    set part_y [microns [$box yMin]]
    set lane_x [expr {$notch_left ? $part_x + $clearance : $part_x + $part_width - $notch_width + $clearance}]
    set pin_offset [expr {round(($lane_x + $serial_x) * $dbu) - $m5_origin}]
    set shift [expr {round(double($pin_offset) / $m5_step) * $m5_step - $pin_offset}]
    set lane_x [expr {$lane_x + double($shift) / $dbu}]
    if {$row eq "upper"} {
        set lane_y [expr {$part_y + $part_height - $notch_height + $clearance}]
    } else {
        set lane_y [expr {$part_y + $clearance}]
    }
    set lane [dict get $lanes $p]
    place_macro -macro_name [$lane getName] -location [list $lane_x $lane_y] \
        -orientation [dict get $lane_orient $row,$notch_left] -allow_overlap -exact
    $lane setPlacementStatus FIRM
}

# Lane pins face the partition pins
# Every cov_ pin of a lane must sit level with the partition pin of the same
# name and no further from it than the clearance and the two pin stubs, so
# that each coverage net is one straight wire across the gap.
foreach p [dict keys $lanes] {
    set lane [dict get $lanes $p]
    set part [dict get $partitions $p]
    foreach iterm [$lane getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match cov_* $name]} continue
        set other [$part findITerm $name]
        if {$other eq "NULL"} {
            error "floorplan: [$part getName] has no pin $name"
        }
        set lane_box [$iterm getBBox]
        set part_box [$other getBBox]
        set rise [microns [expr {abs(([$lane_box yMin] + [$lane_box yMax]) - ([$part_box yMin] + [$part_box yMax])) / 2}]]
        set run [microns [expr {max([$lane_box xMin] - [$part_box xMax], [$part_box xMin] - [$lane_box xMax])}]]
        if {$rise > 0.001 || $run < 0 || $run > $clearance + 0.5} {
            error "floorplan: [$lane getName]/$name is $rise um off level and $run um away from [$part getName]/$name"
        }
    }
}

# Serial outputs go straight from the lanes to the die edge
foreach net [$block getNets] {
    if {[regexp {^ser_[pn]\[\d+\]$} [$net getName]]} {
        $net setDoNotTouch 1
    }
}

# Channel widths
set columns {}
for {set column 0} {$column < 4} {incr column} {
    set box [[dict get $partitions $column] getBBox]
    lappend columns [microns [$box xMin]] [microns [$box xMax]]
}
set channels [list [lindex $columns 0]]
for {set column 1} {$column < 4} {incr column} {
    lappend channels [expr {[lindex $columns [expr {2 * $column}]] - [lindex $columns [expr {2 * $column - 1}]]}]
}
lappend channels [expr {$die_width - [lindex $columns end]}]
set upper [[dict get $partitions 0] getBBox]
set lower [[dict get $partitions 4] getBBox]
set spine_measured [expr {[microns [$upper yMin]] - [microns [$lower yMax]]}]
puts [format "floorplan: die %.3f x %.3f, spine %.3f, edges and channels %s" $die_width $die_height $spine_measured \
    [lmap width $channels {format %.3f $width}]]
# The channels between the columns and the spine may be 12 um wide at most.
# The die margins are not channels, and the left one holds the top's logic.
foreach width [concat [lrange $channels 1 end-1] [list $spine_measured]] {
    if {$width > 12.0 + 1e-6} {
        error "floorplan: a channel of $width um is wider than 12 um"
    }
}

source $here/pins.tcl
