# rast_part floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

set height $::env(PART_HEIGHT)
set margin $::env(PART_CORE_MARGIN)

# Cell area of the scan netlist
# Every DFFHQN flop becomes the SDFH flop of the same drive and flavour later,
# so we count it at that size already.
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} [$master getName] -> drive flavour]} {
        set scan_master [[ord::get_db] findMaster SDFH$drive$flavour]
        set area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Width of the rectangle
# The partition is a rectangle with a notch at the top right corner, away
# from the spine edge at the bottom. The routed L is to be at
# PART_UTILIZATION percent after PART_GROWTH percent of growth from the tree
# and repair. The notch is a quarter of the rectangle, so the L is three
# quarters of it. Each row gets two end caps and, at a tap distance of 25 um
# in alternate rows, one tap every 50 um.
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set rows [expr {int(($height - 2 * $margin) / $row_height)}]
set width [expr {([lindex $::env(DIE_AREA) 2] + 0.0)}]
set growth [expr {1.0 + $::env(PART_GROWTH) / 100.0}]
set utilization [expr {$::env(PART_UTILIZATION) / 100.0}]
for {set round 0} {$round < 3} {incr round} {
    set taps [expr {$rows * ($width / 50.0 + 2) * $tap_area}]
    set l_area [expr {($cell_area * $growth + $taps + $macro_area) / $utilization}]
    set width [expr {$l_area / (0.75 * $height)}]
}

# Round up to 0.432 um, a whole number of sites and of M5 tracks. Half of it,
# the notch width, is then a whole number of sites too.
set width [expr {ceil($width / 0.432) * 0.432}]

# Frozen outline
# The lane's view and the top's floorplan are drawn for one outline, so once a
# routed run has set it, it stays. A netlist that would need more stops here.
if {[info exists ::env(PART_WIDTH)] && $::env(PART_WIDTH) ne ""} {
    if {$width > $::env(PART_WIDTH) + 0.001} {
        utl::error FLW 9003 "the netlist needs a width of $width um, more than the frozen $::env(PART_WIDTH) um"
    }
    puts [format "Partition: the netlist asks for %.3f um, the outline stays at %s um" $width $::env(PART_WIDTH)]
    set width $::env(PART_WIDTH)
}
set notch_width [expr {$width / 2}]
set notch_height [expr {$height / 2}]
puts [format "Partition: %.1f um2 of cells at scan size (%d flops), %.1f um2 of macros, %.1f um2 of taps" \
    $cell_area $flops $macro_area $taps]
puts [format "Partition: rectangle %.3f x %.3f um, notch %.3f x %.3f um, L area %.1f um2" $width $height \
    $notch_width $notch_height [expr {$width * $height - $notch_width * $notch_height}]]
set list_row [expr {2 * [[[ord::get_db] findMaster fakeram_256x128] getWidth] / double($dbu) + $::env(PART_LIST_CHANNEL)}]
if {$list_row > $notch_width - $margin} {
    utl::error FLW 9001 "the notch width of $notch_width um leaves no room for the list SRAMs and their channel ($list_row um)"
}

# Rows for that width
set die [list 0 0 $width $height]
set core [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set notch_x [expr {$width - $notch_width}]
set notch_y [expr {$height - $notch_height}]
set core_box [$block getCoreArea]
set core_top [expr {[$core_box yMax] / double($dbu)}]

# Rows stop at the notch
# They also stop below it, above the list SRAMs, where the 3.5 um strip is too
# short for taps.
set list_top [expr {$margin + [[[ord::get_db] findMaster fakeram_256x128] getHeight] / double($dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [to_dbu $list_top]} continue
    set site [$row getSite]
    set origin [$row getOrigin]
    set sites [expr {([to_dbu $notch_x] - [lindex $origin 0]) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient $direction $sites $spacing
}

# Notch closed to cells and wires
# The top places the serializer lane in the notch.
set notch [list [to_dbu $notch_x] [to_dbu $notch_y] [to_dbu $width] [to_dbu $height]]
odb::dbBlockage_create $block {*}$notch
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    odb::dbObstruction_create $block $layer {*}$notch
}

# Macros by master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    return [lsort $found]
}
set list_srams [macros_of fakeram_256x128]
set cov_srams [macros_of fakeregfile_64x64]
if {[llength $list_srams] != 2 || [llength $cov_srams] != 2} {
    utl::error FLW 9002 "expected two list and two coverage SRAMs, found $list_srams and $cov_srams"
}
set list_master [[ord::get_db] findMaster fakeram_256x128]
set list_width [expr {[$list_master getWidth] / double($dbu)}]
set list_height [expr {[$list_master getHeight] / double($dbu)}]
set cov_master [[ord::get_db] findMaster fakeregfile_64x64]
set cov_width [expr {[$cov_master getWidth] / double($dbu)}]
set cov_height [expr {[$cov_master getHeight] / double($dbu)}]

# List SRAMs
# Both stand on the core's bottom edge under the notch. Their pins (on the
# left edge in R0) face each other across the channel that holds list_ctl.
# The pair starts at the notch's inner edge, so that the spine pins left of it
# stay under the leg and the spare width lies at the outer edge.
set channel $::env(PART_LIST_CHANNEL)
set left_x $notch_x
set right_x [expr {$left_x + $list_width + $channel}]
place_macro -macro_name [lindex $list_srams 0] -location [list $left_x $margin] -orientation MY -exact
place_macro -macro_name [lindex $list_srams 1] -location [list $right_x $margin] -orientation R0 -exact

# Coverage SRAMs
# Both stand against the notch's inner edge with their pins facing the tester
# in the leg. The lower one is mirrored so that both read ports face the gap
# between them, where the coverage pins and stream_out sit.
set cov_x [expr {$notch_x - $cov_width}]
place_macro -macro_name [lindex $cov_srams 0] -location [list $cov_x $notch_y] -orientation MX -exact
place_macro -macro_name [lindex $cov_srams 1] -location [list $cov_x [expr {$core_top - $cov_height}]] -orientation R0 -exact

# SRAM pins onto the M4 tracks
# The SRAM pins are 24 nm M4 stubs. At the places above they lie off the
# 48 nm M4 grid (the core margin of 0.54 um is not a multiple of it), and the
# router then finds no way into them. Each SRAM is moved by less than one
# pitch: up from the core's bottom and the notch edge, down from the top.
proc onto_m4_tracks {name direction} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
    set centres {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set y [lindex $centres 0]
    set target {}
    foreach track $tracks {
        if {$direction eq "up" && $track >= $y} { set target $track; break }
        if {$direction eq "down" && $track <= $y} { set target $track }
    }
    lassign [$inst getLocation] x0 y0
    $inst setPlacementStatus PLACED
    $inst setLocation $x0 [expr {$y0 + $target - $y}]
    foreach centre $centres {
        if {[lsearch -sorted -integer $tracks [expr {$centre + $target - $y}]] < 0} {
            utl::error FLW 9004 "$name has pins off the M4 tracks in every position"
        }
    }
}
foreach name $list_srams { onto_m4_tracks $name up }
onto_m4_tracks [lindex $cov_srams 0] up
onto_m4_tracks [lindex $cov_srams 1] down

foreach name [concat $list_srams $cov_srams] {
    [$block findInst $name] setPlacementStatus FIRM
}

source $::env(PART_PINS_TCL)
