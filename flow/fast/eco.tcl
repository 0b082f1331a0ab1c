source [file join [file dirname [info script]] .. eco.tcl]

# SETUP REPAIR ON EXTRACTED WIRES
# At 10 ns the port 0 reads of the farthest north banks, whose clock pins sit late on the tree, can miss after
# routing by a few hundred ps at a handful of endpoints. They are sized and buffered here on the stage's own
# extraction, and only the nets that change are routed again.
set setup_margin 0.05
if {[sta::worst_slack -corner slow -max] < $setup_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin 0.1
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_in_detail
  for {set round 0} {$round < 3 && ![clean_reports]} {incr round} {
    repair_antennas $diode_cell -ratio_margin 30
    route_in_detail
  }
  if {![clean_reports]} {
    puts stderr "eco: router or antenna violations remain after the setup repair, see $build_dir/7_eco_*.rpt"
    exit 1
  }
  read_extraction
  report_slacks "setup repaired"
}

save_stage 7_eco
