# rast_part pins
# floorplan.tcl sources this file and sets the outline, notch and SRAM
# figures that it uses.

set block [ord::get_db_block]

proc ports_matching {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
    }
    return [lsort -dictionary $names]
}

# One pin every pitch um along the bottom edge, from x onwards.
proc place_on_spine_edge {names x pitch} {
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    return $x
}

# Spine edge
# Triangle pins end just left of the list SRAMs, so that tri_in sits between
# the pins, setup and the list channel. The clock and clk_en pins come next,
# then the other control and test pins.
set pitch 0.192
set triangles [concat tri_valid tri_ready [ports_matching {tri_data*}]]
set control [concat clk clk_en rst_n part_id\[0\] part_id\[1\] part_id\[2\] \
    busy stat_block stat_active stat_stall bist_start bist_done bist_fail [ports_matching {bist_fail_sram*}] \
    test_mode scan_en scan_in\[0\] scan_in\[1\] scan_out\[0\] scan_out\[1\]]
set start [expr {$left_x - 1.0 - $pitch * ([llength $triangles] + [llength $control])}]
set start [expr {floor($start / 0.048) * 0.048 + 0.012}]
set next [place_on_spine_edge [lreverse $control] $start $pitch]
place_on_spine_edge $triangles $next $pitch

# Notch edge
# The coverage pins stand on the notch's inner edge in the gap between the
# two coverage SRAMs, next to their read ports, 0.1 um short of the notch
# obstruction.
set coverage [concat [ports_matching {cov_data*}] cov_valid cov_ready cov_last cov_blank]
set gap_bottom [expr {$notch_y + $cov_height}]
set gap_top [expr {$core_top - $cov_height}]
set pitch 0.384
set y [expr {($gap_bottom + $gap_top - $pitch * [llength $coverage]) / 2}]
set y [expr {floor($y / 0.048) * 0.048 + 0.012}]
foreach name $coverage {
    place_pin -pin_name $name -layer M4 -location [list [expr {$notch_x - 0.2}] $y] -pin_size {0.2 0.024}
    set y [expr {$y + $pitch}]
}

# Every signal port must now be placed.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        utl::error FLW 9003 "port [$bterm getName] has no place on the outline"
    }
}
