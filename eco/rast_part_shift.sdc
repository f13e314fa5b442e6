# rast_part, shift mode: the ECO's new outputs
# Read after constraints/rast_part_shift.sdc.
set_output_delay {*}$outside -max 5000 [get_ports {bist_fail_sram[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail_sram[*]}]
