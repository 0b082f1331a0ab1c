source [file join [file dirname [info script]] .. eco.tcl]

# PAD DRIVES
# The axil_clk root is delayed by a chain of small pad buffers at the port, and the last of them drove the long
# wire to the root buffer with 0.56 ns of slew at sign-off, over the 0.5 ns limit. A pad buffer whose output
# slew on extracted wires comes over the flow's 0.4 ns target is sized up to drive its wire.
set pad_slew 0.4
set pads {}
foreach inst [$block getInsts] {
  if {[string match clock_pad_* [$inst getName]] &&
      [get_property [get_pins [$inst getName]/X] slew_max] > $pad_slew} {
    lappend pads [$inst getName]
  }
}

# SETUP REPAIR ON EXTRACTED WIRES
# At 10 ns the port 0 reads of the farthest north banks, whose clock pins sit late on the tree, can miss after
# routing by a few hundred ps at a handful of endpoints. They are sized and buffered here on the stage's own
# extraction, and only the nets that change are routed again.
set setup_margin 0.05
if {[llength $pads] > 0 || [sta::worst_slack -corner slow -max] < $setup_margin} {
  global_route -start_incremental
  foreach name $pads {
    set cell [get_cells $name]
    unset_dont_touch $cell
    replace_cell $cell sky130_fd_sc_hd__clkbuf_8
    set_dont_touch $cell
    report_line "pad $name sized up to clkbuf_8"
  }
  if {[sta::worst_slack -corner slow -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin 0.1
  }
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
  report_slacks "repaired"
}

save_stage 7_eco
