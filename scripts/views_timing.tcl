# Read-back of a level's netlist, parasitics and constraints in static timing

foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_TOP)
puts "views: linked $::env(VIEWS_TOP) instances [llength [get_cells *]] nets [llength [get_nets *]] ports [llength [get_ports *]]"

# Parasitics
if {$::env(VIEWS_SPEF) ne ""} {
    read_spef $::env(VIEWS_SPEF)
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    puts $annotation

    # A driver with no load, such as an unused adder output, has nothing to annotate
    set floating 0
    set missing 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {[llength $name] != 1 || [string match *: $name] || [string match *. $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            incr missing
            puts "views: unannotated driver $name not found in the netlist"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || ([llength [get_pins -quiet -of_objects $net]] <= 1 && [get_ports -quiet -of_objects $net] eq "")} {
            incr floating
        } else {
            incr missing
            puts "views: unannotated net on $name"
        }
    }
    puts "views: spef unannotated drivers $missing, drivers without load $floating"
}

# Constraints against the built clock tree, as the layout was signed off
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
puts "views: sdc clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
check_setup -verbose
puts "views: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts "views: worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "views: done"
