# rast_top after detailed routing

# Supply vias against the cut rules
# Along the top edge of each upper notch the core grid's M6 stripe meets M7
# straps where the blocks' grid also drops one-row V6 arrays onto thin slices
# of the same stripe, 8 nm from the stripe's own arrays. The router left 266
# cut-spacing markers on VSS there. Each one-row array that overlaps another
# V6 array of its net is removed, since the stripe keeps its own vias to M7.
set block [ord::get_db_block]
set removed 0
foreach net_name {VDD VSS} {
    set vias {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
            set name [[$sbox getBlockVia] getName]
            if {[string match via6_7_* $name]} {
                lappend vias [list $sbox $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
    foreach entry $vias {
        lassign $entry sbox name x0 y0 x1 y1
        if {![string match {via6_7_*_48_1_*} $name]} continue
        foreach other $vias {
            lassign $other other_sbox other_name ox0 oy0 ox1 oy1
            if {[string match {via6_7_*_48_1_*} $other_name]} continue
            if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 + 100 && $oy1 > $y0 - 100} {
                odb::dbSBox_destroy $sbox
                incr removed
                break
            }
        }
    }
}
puts "route_check: $removed one-row V6 arrays removed beside the stripes' own"

set report $::env(REPORTS_DIR)/5_route_drc_final.rpt
drt::check_drc -output_file $report
set file [open $report]
set markers [regexp -all -line {^violation type: } [read $file]]
close $file
puts "route_check: $markers markers after the supply via repair"
if {$markers > 0} {
    error "route_check: $markers rule markers are left, see $report"
}
