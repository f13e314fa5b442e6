# rast_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump grid
# Bumps sit on a square grid centred on the die. Under each bump row and
# column runs one VDD and one VSS strap, centred on the bump, so that a
# checkerboard of VDD and VSS bumps lands on its own net everywhere.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set pitch $::env(BUMP_PITCH)
set width $::env(BUMP_STRAP_WIDTH)
set spacing $::env(BUMP_STRAP_SPACING)
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set columns [expr {int(floor($die_width / $pitch))}]
set rows [expr {int(floor($die_height / $pitch))}]
set first_x [expr {($die_width - ($columns - 1) * $pitch) / 2.0}]
set first_y [expr {($die_height - ($rows - 1) * $pitch) / 2.0}]
set pair_half [expr {$spacing / 2.0 + $width}]
set m9_offset [expr {$first_x - $pair_half - double([$core xMin]) / $dbu}]
set m8_offset [expr {$first_y - $pair_half - double([$core yMin]) / $dbu}]
puts "pdn: $columns x $rows bumps, first at $first_x $first_y"

# Core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.30
# The M6 straps start 0.513 um above the die's bottom edge, wherever the
# core starts.
set m6_offset [expr {fmod(0.513 - double([$core yMin]) / $dbu + 4.32, 4.32)}]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset $m6_offset
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.384 -pitch 10.8 -offset 2.0
# M8 pairs also run midway between the bump rows. The left margin holds all
# top logic and lies west of the first bump column, so it is fed sideways
# over M8 and then up and down M7. With pairs only under the rows its worst
# static drop was 2.03% at full load, against the top's 2.0% share. The
# lattice also goes on below the first bump row and above the last, because
# the margin's corners, fed only along 33 um of M7 from the first pair, read
# 2.01% on a later layout.
set m8_pitch [expr {$pitch / 2.0}]
set m8_offset [expr {fmod($m8_offset, $m8_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid top -layer M9 -width $width -spacing $spacing -pitch $pitch -offset $m9_offset

# Vias
# The default via arrays from M6 upwards break the cut spacing of V6 to V8,
# so those connections get an explicit cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions and lanes
# Both bring their supplies as M6 straps. The top's M7 straps run over them
# and drop onto those pins.
define_pdn_grid -name blocks -voltage_domains CORE -macro -cells {rast_part ser_lane} -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch {0.08 0.08}
