# rast_top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Spine band from the placed partitions
set upper [[$block findInst u_part_0] getBBox]
set lower [[$block findInst u_part_4] getBBox]
set band_bottom [expr {double([$lower yMax]) / $dbu}]
set band_top [expr {double([$upper yMin]) / $dbu}]

# Pins at the spine ends
# Scan chains 2 + 2p and 3 + 2p belong to partition p. Columns 2 and 3 take
# theirs at the right end of the spine. Every other pin, the host and APB
# ports included, is at the left end beside the top's logic.
set left_pins {}
set right_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^ser_[pn]\[} $name]} continue
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit >= 2} {
        set partition [expr {($bit - 2) / 2}]
        if {$partition % 4 >= 2} {
            lappend right_pins $name
            continue
        }
    }
    lappend left_pins $name
}

# The left pins may reach PIN_REACH past the spine on either side, so that
# their nets enter the left margin over a longer stretch than the spine's
# 12 um and do not all turn up or down in the same place.
set reach $::env(PIN_REACH)
set left_bottom [expr {$band_bottom - $reach}]
set left_top [expr {$band_top + $reach}]
set_io_pin_constraint -pin_names $left_pins -region [format "left:%.3f-%.3f" $left_bottom $left_top]
set_io_pin_constraint -pin_names $right_pins -region [format "right:%.3f-%.3f" $band_bottom $band_top]
puts "pins: [llength $left_pins] on the left between $left_bottom and $left_top, [llength $right_pins] on the right between $band_bottom and $band_top"

# Serial pairs
# Each pin is fixed on the die edge straight across from its lane pin, so the
# route is one M5 segment through the edge margin.
set top_edge [expr {double([$die yMax]) / $dbu}]
for {set p 0} {$p < 8} {incr p} {
    set lane [$block findInst u_lane_$p]
    foreach pin {ser_p ser_n} {
        set iterm [$lane findITerm $pin]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {$p < 4 ? $top_edge : 0.0}]
        place_pin -pin_name "$pin\[$p\]" -layer M5 -location [list $x $y] -force_to_die_boundary
    }
}
