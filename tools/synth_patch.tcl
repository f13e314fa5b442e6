# gatesyn script for an ECO's gate-level patch
# tools/eco.mk sets the PATCH_* variables. The patch gets no clock gates and
# no port buffers, since its ports are nets of the routed design, and its
# registers keep their names and polarity for the merge.

set top $::env(PATCH_TOP)
set out $::env(PATCH_OUT_DIR)
file mkdir $out
set_thread_count $::env(PATCH_THREADS)

read_liberty -dont_use $::env(PATCH_DONT_USE) {*}$::env(PATCH_LIBS)
read_lef {*}$::env(PATCH_LEFS)
read_rtl -top $top $::env(PATCH_FILE)

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off
set_port_buffer -none

read_sdc $::env(PATCH_SDC)
synthesize
write_netlist -flat $out/$top.v
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 10 > $out/paths.txt
