# rast_part power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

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
define_pdn_grid -name stdcell -voltage_domains CORE -pins M6
add_pdn_stripe -grid stdcell -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid stdcell -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid stdcell -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid stdcell -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid stdcell -layers {M1 M2}
add_pdn_connect -grid stdcell -layers {M2 M5}
add_pdn_connect -grid stdcell -layers {M5 M6}

# SRAMs
# Their supply pins are horizontal M4 bars across the whole macro. The core's
# M5 straps cross them, and this grid puts the vias in.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
