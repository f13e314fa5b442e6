# gatesyn script for either level
# tools/part.mk and tools/top.mk set the SYNTH_* variables.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT_DIR)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first because the first one sets the time unit
read_liberty -dont_use $::env(SYNTH_DONT_USE) {*}$::env(SYNTH_LIBS)
read_lef {*}$::env(SYNTH_LEFS)
flow_source $::env(SYNTH_WIRE_RC)

# sources
set parameters {}
foreach setting [split [string trim $::env(SYNTH_PARAMS)]] {
    if {$setting ne ""} { lappend parameters -parameter $setting }
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_FILES)

# Registers stay as written, with their own polarity, so that scan swapping,
# the RTL check of sign-off and eqcheck all see the registers of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# unit clock gates
# SYNTH_CLOCK_GATE_BITS, as "least most", bounds the registers behind one
# gate. Left out, the drive of the gate decides, which gave the top one gate
# for every four to seven flops.
set gate_bits {}
if {[info exists ::env(SYNTH_CLOCK_GATE_BITS)] && $::env(SYNTH_CLOCK_GATE_BITS) ne ""} {
    lassign $::env(SYNTH_CLOCK_GATE_BITS) least most
    set gate_bits [list -min_bits $least -max_bits $most]
}
set_clock_gating -cells $::env(SYNTH_CLOCK_GATE) {*}$gate_bits

# threshold mix
if {[info exists ::env(SYNTH_LEAK_PRICE)] && $::env(SYNTH_LEAK_PRICE) ne ""} {
    set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages
write_hints $out/stages
write_netlist $out/$top.v
write_register_record $out/registers.tsv

# reports
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check > $out/self_check.txt

# Cells by threshold flavour (the suffix of ASAP7 names) and macros apart
set counts [dict create L 0 R 0 SL 0 other 0]
set macros 0
foreach cell [get_cells *] {
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        dict incr counts $flavour
    } else {
        dict incr counts other
    }
}
set cells 0
foreach count [dict values $counts] { incr cells $count }
set channel [open $out/cells.txt w]
puts $channel "top $top"
puts $channel "parameters $::env(SYNTH_PARAMS)"
puts $channel "cells $cells"
puts $channel "macros $macros"
dict for {flavour count} $counts {
    puts $channel [format "%s %d %.1f%%" $flavour $count [expr {100.0 * $count / max($cells, 1)}]]
}
close $channel
