source [file join [file dirname [info script]] .. setup.tcl]
open_stage ""

set db [ord::get_db]
set block [ord::get_db_block]

# OUTLINE
# The die, rows, tracks, macros, gap blockages and pins are those of the base revision's floorplan, so that
# the views of either grade fit one place in the chip.
read_def -floorplan_initialize $build_dir/outline.def
set_layers

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      error "macro [$inst getName] has no place in the outline"
    }
    $inst setPlacementStatus LOCKED
    incr macro_count
  }
}
if {$macro_count != 10} {
  error "expected 10 macros, found $macro_count"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no place in the outline"
  }
}

# NORTH CHANNEL
# The channel above the north banks carries their port 0 pins and the north edge's ports in 46 um. With the
# faster grade's larger logic the placer filled it, and global routing overflowed there, so it gets a soft
# blockage like the bank gaps. Legalization may still put cells there.
set north_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set north_edge [expr {max($north_edge, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
set north_channel [odb::dbBlockage_create $block [$core xMin] [expr {$north_edge + [dbu 15.0]}] [$core xMax] [$core yMax]]
$north_channel setSoft

# REPORT
set core [$block getCoreArea]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
}
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set die [$block getDieArea]
set report [open $build_dir/floorplan.rpt w]
puts $report [format "die                 %.2f x %.2f um, taken from the base floorplan" [um [$die dx]] [um [$die dy]]]
puts $report [format "core                %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
puts $report [format "rows                %.4f mm2" [expr {$row_area / 1e6}]]
puts $report [format "north channel       %.2f um, soft blockage" [um [expr {[$core yMax] - $north_edge}]]]
puts $report [format "netlist cells       %.4f mm2 (%.1f%% of the rows)" [expr {$logic_area / 1e6}] [expr {100.0 * $logic_area / $row_area}]]
close $report
puts [exec cat $build_dir/floorplan.rpt]

save_stage 1_floorplan
