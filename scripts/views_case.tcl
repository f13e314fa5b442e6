# Constants of case analysis and the clock gates that they hold open

# Every pin and port at a constant 0 or 1, as a dict of name and value
proc views_constants {} {
    set constants [dict create]
    foreach pin [concat [get_pins -hierarchical *] [lmap port [get_ports *] {sta::get_port_pin $port}]] {
        set value [sta::pin_sim_logic_value $pin]
        if {$value eq "0" || $value eq "1"} {
            dict set constants [get_full_name $pin] $value
        }
    }
    return $constants
}

# Enable pins at a constant that stops a gate's clock arc, as a dict of
# enable pin and gate. OpenSTA cuts the arc from CLK to GCLK of an
# integrated clock gate whose enable is held at 1, as if the gate were shut.
proc views_held_enables {} {
    set enables [dict create]
    foreach edge [sta::disabled_edges_sorted] {
        if {![$edge is_disabled_constant] || [$edge role] ne "combinational"} continue
        set from [[$edge from] pin]
        if {![get_property $from is_clock]} continue
        set gate [get_full_name [get_cells -of_objects $from]]
        foreach pin [$edge disabled_constant_pins] {
            dict set enables [get_full_name $pin] $gate
        }
    }
    return $enables
}

# Driver and load pins of a pin's net, ports included
proc views_net_pins {name direction} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} { return {} }
    if {$direction eq "driver"} {
        set found [concat [get_pins -quiet -of_objects $net -filter "direction==output"] \
            [get_ports -quiet -of_objects $net -filter "direction==input"]]
    } else {
        set found [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
            [get_ports -quiet -of_objects $net -filter "direction==output"]]
    }
    return [lmap item $found {get_full_name $item}]
}

# Constant pins from which a held enable is reached through constant pins
proc views_enable_cone {constants enables} {
    set cone [dict create]
    set queue [dict keys $enables]
    foreach pin $queue { dict set cone $pin 1 }
    while {[llength $queue]} {
        set pin [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set object [get_pins -quiet $pin]
        if {$object ne "" && [get_property $object direction] eq "output"} {
            set before [lmap item [get_pins -quiet -of_objects [get_cells -of_objects $object] -filter "direction==input"] {get_full_name $item}]
        } elseif {$object ne "" || [get_property [get_ports $pin] direction] eq "output"} {
            set before [views_net_pins $pin driver]
        } else {
            set before {}
        }
        foreach item $before {
            if {[dict exists $constants $item] && ![dict exists $cone $item]} {
                dict set cone $item 1
                lappend queue $item
            }
        }
    }
    return $cone
}

# Load pins outside the cone on nets that the cone drives: the pins where
# the constant must be set so that it stops short of the enables
proc views_case_pins {constants cone} {
    set pins [dict create]
    foreach pin [dict keys $cone] {
        set object [get_pins -quiet $pin]
        if {$object ne "" && [get_property $object direction] ne "output"} continue
        if {$object eq "" && [get_property [get_ports $pin] direction] ne "input"} continue
        foreach load [views_net_pins $pin load] {
            if {[dict exists $constants $load] && ![dict exists $cone $load]} {
                dict set pins $load [dict get $constants $load]
            }
        }
    }
    return $pins
}

# Differences between the constants of the delivered case analysis and those
# of the source: a pin held that the source leaves free or holds at another
# value, a pin freed outside the cone, and any enable still held
proc views_case_differences {source cone delivered enables} {
    set problems {}
    dict for {pin value} $delivered {
        if {![dict exists $source $pin]} {
            lappend problems "$pin held at $value, free under the source constraints"
        } elseif {[dict get $source $pin] ne $value} {
            lappend problems "$pin held at $value, at [dict get $source $pin] under the source constraints"
        }
    }
    dict for {pin value} $source {
        if {![dict exists $delivered $pin] && ![dict exists $cone $pin]} {
            lappend problems "$pin free, held at $value under the source constraints"
        }
    }
    dict for {pin gate} $enables {
        lappend problems "$pin held at [dict get $delivered $pin], so $gate passes no clock"
    }
    return $problems
}
