# rast_part before the clock tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock wires on M5
# The platform's clock figure is about 51 ohm/um, while M5, where the tree's
# long wires go, has 19. Estimating with M5 keeps the tree from over-buffering.
set_wire_rc -clock -layer M5

# Root gate at the clock pin
# The gate drives every register of the partition, so the wire from the pin
# to it is kept as short as the rows allow. It stands in the bottom row under
# the pin and stays there as FIRM, and the placer legalizes around it.
set gate [$block findInst u_root_gate.u_icg]
if {$gate eq "NULL"} { utl::error FLW 9201 "no root clock gate u_root_gate.u_icg" }
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]

set bottom_row {}
foreach row [$block getRows] {
    if {$bottom_row eq "" || [lindex [$row getOrigin] 1] < [lindex [$bottom_row getOrigin] 1]} {
        set bottom_row $row
    }
}
lassign [$bottom_row getOrigin] row_x row_y
set site_width [[$bottom_row getSite] getWidth]
set gate_width [[$gate getMaster] getWidth]
set gate_x [expr {$row_x + round(($pin_x - $gate_width / 2 - $row_x) / double($site_width)) * $site_width}]
$gate setOrient [$bottom_row getOrient]
$gate setLocation $gate_x $row_y
$gate setPlacementStatus FIRM
puts [format "Clock: root gate at (%.3f, %.3f), clock pin at x = %.3f" \
    [expr {$gate_x / double($dbu)}] [expr {$row_y / double($dbu)}] [expr {$pin_x / double($dbu)}]]

# SRAM clock pins off the tree
# Left on the gated clock, the SRAMs would get a macro branch of their own and
# be clocked well ahead of the registers. They are taken off here and joined
# to the register tree once it is built (cts_post.tcl).
set gated_net [[$gate findITerm GCLK] getNet]
set ::part_sram_clock_pins {}
foreach iterm [$gated_net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} continue
    lappend ::part_sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
}
if {[llength $::part_sram_clock_pins] != 6} {
    utl::error FLW 9202 "expected six SRAM clock pins on the gated clock, found [llength $::part_sram_clock_pins]"
}
puts "Clock: [llength $::part_sram_clock_pins] SRAM clock pins taken off the tree"
