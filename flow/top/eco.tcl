# rast_top ECO on the routed database

foreach lib $::env(ECO_LIBS) { read_liberty $lib }
read_db $::env(ECO_IN)
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_PLATFORM)/setRC.tcl
set_extraction_rules_file $::env(ECO_PLATFORM)/rcx_patterns.rules
set_dont_use $::env(ECO_DONT_USE)

# The sign-off misses that the flow's own repairs leave are cheaper to mend
# on the routed layout than to chase through another global route. The
# changed nets are routed again in an incremental session.
set block [ord::get_db_block]
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing

# Nets named after ports
# Scan stitching takes scan_out from the tie that synthesis gave it, and the
# tie's net, which other tied pins share, keeps the port's name. In a Verilog
# netlist that name is the port, which then has two drivers, so such nets
# are renamed.
foreach bterm [$block getBTerms] {
    set net [$block findNet [$bterm getName]]
    if {$net ne "NULL" && [$bterm getNet] ne $net} {
        set new_name [string map {[ _ ] {}} [$bterm getName]]_tie
        $net rename $new_name
        puts "eco: net [$bterm getName] renamed $new_name, apart from its port"
    }
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Port buffers
# Sign-off wants a buffer between every port and its logic. The repairs had
# taken out those of some APB inputs, whose nets now reach logic directly.
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set name [$bterm getName]
    if {$name in {clk pclk}} continue
    set logic {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getType] ne "CORE"} continue
        if {![is_buffer $inst]} { lappend logic $iterm }
    }
    if {[llength $logic] == 0} continue
    set buffer port_buffer_$buffered
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [$net getName] -buffer_name $buffer -net_name ${buffer}_y
    puts "eco: $name gets $buffer"
    incr buffered
}

# Reset release into the synchronizers
# The shift mode times rst_n and presetn at the port budget, and their
# release reached the two stages of each reset synchronizer ahead of those
# flops' delayed clocks, so removal missed by 93 ps at SS and 52 ps at FF. Each
# port's wire into those reset pins gets three delay cells. The assertion is
# asynchronous and only comes later by them, and the release has a whole
# shift period.
foreach {port sync} {rst_n u_core_reset presetn u_apb_reset} {
    set pins [get_pins $sync.stages*/RESETN]
    if {[llength $pins] != 2} {
        error "eco: expected the two reset pins of $sync, found [llength $pins]"
    }
    for {set stage 0} {$stage < 3} {incr stage} {
        set name reset_delay_${port}_$stage
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pins -buffer_name $name -net_name ${name}_y
    }
}

# Scan enable delay
# With scan_en left free in the shift mode, its hold checks at the scan
# flops missed at FF: by 31 ps at 15 SE pins on the port buffer's own net, and
# by up to 5.6 ps at 16 more behind the repair's inverters once those 15 had
# delay cells of their own. Four delay cells therefore go between the port
# and its buffers, where they drive those buffers alone. Paths from scan_en
# have a whole 10 ns shift period for setup.
set scan_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_net getITerms] {
    if {![is_buffer [$iterm getInst]]} {
        error "eco: scan_en reaches [[$iterm getInst] getName] before any buffer"
    }
}
for {set stage 0} {$stage < 4} {incr stage} {
    set name scan_enable_delay_$stage
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [$scan_net getName] -buffer_name $name -net_name ${name}_y
}
puts "eco: scan_en gets 4 delay cells ahead of its port buffers"

# Slew
# The routed wires are extracted first. On the routed database the global
# routes are gone, and the estimate saw none of the six reset-net pins that
# sign-off's extraction put at up to 493 ps.
extract_parasitics -for_timing -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules
# The functional SDC holds rst_n released and the test controls off, which
# leaves their nets out of the repair, but sign-off checks slew on them in
# both modes, so those holds are lifted here. The inverter of test_mode in
# the left margin was at 380 ps with them in place.
unset_case_analysis [get_ports {rst_n test_mode scan_en}]
set_max_transition 320 [current_design]
repair_design -slew_margin 10
report_check_types -max_slew -violators

detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC)

# Setup
# The flow's last estimate had vtx_valid into u_vtx_in.ready_q at -0.3 ps,
# and sign-off read -28 ps, because the gate-open flag's hold buffers sit on
# logic that the two paths share. The new port buffers' nets are open until
# routed, so the repair waits for the wires and then takes one more
# incremental route. The functional SDC's case analysis is back in place for
# it.
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
global_route -start_incremental
extract_parasitics -for_timing -ext_model_file $::env(ECO_PLATFORM)/rcx_patterns.rules
report_worst_slack -max
repair_timing -setup -setup_margin 20
report_worst_slack -max
detailed_placement
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC)
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

set file [open $::env(ECO_DRC)]
set markers [regexp -all -line {^violation type: } [read $file]]
close $file
puts "eco: $buffered port buffers, 12 reset delay cells, 4 scan enable delay cells, $markers rule markers after routing"
if {$markers > 0} {
    error "eco: $markers rule markers are left, see $::env(ECO_DRC)"
}
write_db $::env(ECO_OUT)
