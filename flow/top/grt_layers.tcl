# rast_top global routing capacity by layer and region

# Wire estimates
# The router's own settings for the estimates on global routes come from the
# make include, so that they are in force before the first route is timed.
if {![info exists ::env(TOP_GRT_ESTIMATE)] || ![file exists $::env(TOP_GRT_ESTIMATE)]} {
    error "grt_layers: no estimate settings (TOP_GRT_ESTIMATE)"
}
source $::env(TOP_GRT_ESTIMATE)
puts "grt_layers: estimate settings from [file tail $::env(TOP_GRT_ESTIMATE)]"

# Pin access layers
set_global_routing_layer_adjustment M3 $::env(GRT_LOWER_ADJUSTMENT)

# Vertical layers
# The top's logic runs much of its traffic north and south inside the left
# margin, where M5 and M7 carry no cell pins and lose no tracks to pin
# access. Their derating is therefore cut from the platform's 25 % to
# GRT_UPPER_ADJUSTMENT. M6 follows, since it takes the same wires up to M7.
foreach layer {M5 M6 M7} {
    set_global_routing_layer_adjustment $layer $::env(GRT_UPPER_ADJUSTMENT)
}

# M4 beside the lanes
# The partition abstract blocks M4 between its cov_ pins and leaves each pin
# a one-track slot, so a gcell that holds two pins has two free tracks, and
# any derating rounds that down to one. M4 is therefore not derated in the
# strip between each lane and the partition pins facing it, and its derating
# (GRT_M4_ADJUSTMENT) is put on everywhere else as region cuts.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set reach [expr {$::env(LANE_CLEARANCE) + 1.0}]

set strips {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ser_lane"} continue
    set box [$inst getBBox]
    set x [expr {double([$box xMin]) / $dbu}]
    lappend strips [list [expr {$x - $reach}] [expr {double([$box yMin]) / $dbu}] \
        [expr {$x + 0.3}] [expr {double([$box yMax]) / $dbu}]]
}
if {[llength $strips] != 8} {
    error "grt_layers: expected 8 lanes, found [llength $strips]"
}

# The host pins on the left die edge take M4 tracks themselves, so M4 is not
# derated in a 6 um strip along that edge either. Derated, two gcells there
# were a track short after the repairs, in a 3 um strip, and with the root
# clock gate beside the pins one more at 4.6 um, above the spine.
lappend strips [list 0.0 0.0 6.0 $die_top]

# Spine band
# Every east-west wire of the top passes through the spine, whose rows hold
# cells on about a tenth of their sites, so M2 and M4 lose few tracks to pin
# access there. With the platform's derating on M2 and 15 % on M4, the first
# global route with all host logic in the left margin overflowed by one
# track on 25 gcell edges across the spine beside stage 0. M2 and M4 are
# derated by GRT_SPINE_ADJUSTMENT in the spine.
set spine_bottom [expr {double([[[$block findInst u_part_4] getBBox] yMax]) / $dbu}]
set spine_top [expr {double([[[$block findInst u_part_0] getBBox] yMin]) / $dbu}]
set_global_routing_layer_adjustment M2 0
set_global_routing_region_adjustment [list 0.0 0.0 $die_right $spine_bottom] -layer M2 -adjustment $::env(GRT_LOWER_ADJUSTMENT)
set_global_routing_region_adjustment [list 0.0 $spine_top $die_right $die_top] -layer M2 -adjustment $::env(GRT_LOWER_ADJUSTMENT)
set_global_routing_region_adjustment [list 0.0 $spine_bottom $die_right $spine_top] -layer M2 -adjustment $::env(GRT_SPINE_ADJUSTMENT)

set_global_routing_layer_adjustment M4 0
set edges [list 0.0 $die_top $spine_bottom $spine_top]
foreach strip $strips {
    lappend edges [lindex $strip 1] [lindex $strip 3]
}
set edges [lsort -real -unique $edges]
set regions 0
for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set bottom [lindex $edges $i]
    set top [lindex $edges [expr {$i + 1}]]
    set gaps {}
    foreach strip $strips {
        lassign $strip x0 y0 x1 y1
        if {$y0 <= $bottom && $y1 >= $top} {
            lappend gaps [list $x0 $x1]
        }
    }
    set adjustment $::env(GRT_M4_ADJUSTMENT)
    if {$bottom >= $spine_bottom && $top <= $spine_top} {
        set adjustment $::env(GRT_SPINE_ADJUSTMENT)
    }
    set left 0.0
    foreach gap [lsort -real -index 0 $gaps] {
        lassign $gap x0 x1
        if {$x0 > $left} {
            set_global_routing_region_adjustment [list $left $bottom $x0 $top] -layer M4 -adjustment $adjustment
            incr regions
        }
        set left $x1
    }
    if {$left < $die_right} {
        set_global_routing_region_adjustment [list $left $bottom $die_right $top] -layer M4 -adjustment $adjustment
        incr regions
    }
}
puts "grt_layers: M4 derated in $regions regions, left whole in [llength $strips] strips beside the lanes and the left edge"
