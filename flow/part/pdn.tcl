# rast_part power grid

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The straps run on the M5 and M6 tracks at a 2.7 um pitch, and the notch's
# obstructions keep them out of the lane's place. At 5.4 um the static drop
# was 0.77% on VDD and 0.81% on VSS, mostly along the M1 and M2 rails between
# straps, against the partition's share of 0.4%. Halving the pitch quarters
# that rail drop and doubles the M6 pins that the top feeds.
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.7
set strap_offset 0.3
define_pdn_grid -name stdcell -voltage_domains CORE -pins M6
add_pdn_stripe -grid stdcell -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid stdcell -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid stdcell -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid stdcell -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid stdcell -layers {M1 M2}
add_pdn_connect -grid stdcell -layers {M2 M5}
add_pdn_connect -grid stdcell -layers {M5 M6}

# Straps at the row ends beside the SRAMs
# Rows stop at each SRAM's halo, and the regular M5 pair nearest such an end
# can lie just past it, which leaves up to 2.5 um of rail with no via. The
# SRAM clock buffers stand at these ends, and the one beside the upper
# coverage SRAM gave the worst static drop, 2.78 mV against the 2.8 mV share.
# Every row end beside an SRAM with no regular pair within 1 um gets a pair
# of its own 0.25 um inside. At 0.1 um the grid left out the VDD strap next to
# the list SRAM.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set pair_width [expr {2 * $strap_width + $strap_spacing}]

proc regular_pair_near {low high} {
    global core_x strap_offset strap_pitch strap_width pair_width
    set first [expr {$core_x + $strap_offset - $strap_width / 2}]
    set index [expr {int(floor(($low - $first - $pair_width) / $strap_pitch))}]
    for {} {$first + $index * $strap_pitch <= $high} {incr index} {
        set left [expr {$first + $index * $strap_pitch}]
        if {$left + $pair_width >= $low} { return 1 }
    }
    return 0
}

set row_ends {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
        if {[$row_box xMax] <= [$box xMin]} {
            dict set row_ends [expr {[$row_box xMax] / double($dbu)}] left
        } elseif {[$row_box xMin] >= [$box xMax]} {
            dict set row_ends [expr {[$row_box xMin] / double($dbu)}] right
        }
    }
}
dict for {end side} $row_ends {
    if {$side eq "left"} {
        if {[regular_pair_near [expr {$end - 1.0}] $end]} continue
        set pair_left [expr {$end - 0.25 - $pair_width}]
    } else {
        if {[regular_pair_near $end [expr {$end + 1.0}]]} continue
        set pair_left [expr {$end + 0.25}]
    }
    set offset [expr {$pair_left + $strap_width / 2 - $core_x}]
    add_pdn_stripe -grid stdcell -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch -offset $offset -number_of_straps 1
    puts [format "PDN: M5 pair at x = %.3f beside the row ends at %.3f" $pair_left $end]
}

# SRAMs
# Their supply pins are horizontal M4 bars across the whole macro. The core's
# M5 straps cross them, and this grid puts the vias in.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
