# Read-back of abstracts and timing views

foreach lef $::env(VIEWS_LEFS) { read_lef $lef }

# Pins as the abstracts declare them
# Reading Liberty sets the abstract's pin directions from the timing view, so
# they are listed first.
set db [ord::get_db]
set dbu [$db getDbuPerMicron]
foreach name $::env(VIEWS_CELLS) {
    set master [$db findMaster $name]
    if {$master eq "NULL" || $master eq ""} {
        puts "views: no abstract of $name"
        continue
    }
    set supplies {}
    foreach term [$master getMTerms] {
        set use [$term getSigType]
        if {$use in {POWER GROUND}} {
            lappend supplies "[$term getName]:$use"
            continue
        }
        puts "views: pin $name lef [$term getName] [string tolower [$term getIoType]]"
    }
    puts "views: abstract $name [expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, supplies [lsort $supplies]"
}

# Pins as the timing views declare them
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
foreach name $::env(VIEWS_CELLS) {
    set cells [get_lib_cells -quiet */$name]
    if {[llength $cells] != 1} {
        puts "views: [llength $cells] timing views of $name"
        continue
    }
    foreach pin [get_lib_pins -of_objects $cells] {
        puts "views: pin $name lib [get_name $pin] [get_property $pin direction]"
    }
    puts "views: timing view $name area [get_property $cells area]"
}

# Link
if {$::env(VIEWS_NETLIST) ne ""} {
    read_verilog $::env(VIEWS_NETLIST)
    link_design $::env(VIEWS_TOP)
    set counts {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict incr counts [[$inst getMaster] getName]
    }
    foreach name $::env(VIEWS_CELLS) {
        puts "views: instances of $name [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]"
    }
    puts "views: linked $::env(VIEWS_TOP) with [dict size $counts] masters and [llength [[ord::get_db_block] getInsts]] instances"
}
puts "views: done"
