# rast_part, functional mode: the ECO's new outputs
# Read after constraints/rast_part_func.sdc. The per-SRAM fail flags leave
# beside bist_fail and share its budget (specification, "Partition port
# budgets").
set_output_delay {*}$outside -max 300 [get_ports {bist_fail_sram[*]}]
set_output_delay {*}$outside -min 0 [get_ports {bist_fail_sram[*]}]
