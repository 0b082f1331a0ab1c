source [file join [file dirname [info script]] .. setup.tcl]
set ::clock_tree_built 1
open_stage 5_cts

set block [ord::get_db_block]
set hold_margin 0.1
set diode_cell sky130_fd_sc_hd__diode_2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc report_slacks {label} {
  global build_dir
  set line [format "%-14s setup %7.3f ns  TNS %9.3f ns  hold %7.3f ns  shift hold %7.3f ns" $label \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] [sta::worst_slack -corner shift_fast -min]]
  puts "route: $line"
  set report [open $build_dir/route.rpt a]
  puts $report $line
  close $report
}
file delete $build_dir/route.rpt

# LONG NETS
# A signal net whose pins lie over 400 um apart is kept to met3 and met4, and repair's repeaters on it take the same
# range. On met1 such a net has 1.67 ohm/um of wire, and 800 um of it (a span of 400 um with a detour round a bank)
# adds about 0.2 ns of slew at its far end at ss, where met3 and met4 add about 0.02 ns. The long nets were routed
# wide on met1 and met2 instead, from run LP7 to LP11, and sign-off's extraction read them twice as resistive as the
# flow did, since it gives a wire of a wide rule the default width's resistance.
source [file join [file dirname [info script]] routing.tcl]
source $::env(ROUTER_HOOK)
keep_to_layers $long_nets met3 met4
puts "route: [llength $long_nets] signal nets over $long_net_span um kept to met3 and met4, $crossing_long_nets across banks left free"

# GLOBAL ROUTE
# No capacity is held back. The bands beside the current banks need every
# horizontal track at their inner ends, and a reserve of 10% on met1 alone
# still left overflow there after repair.
set_global_routing_layer_adjustment met1-met4 0.0
set congestion_file $build_dir/6_route_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -verbose
estimate_parasitics -global_routing
report_slacks "global route"

# REPAIR ON GLOBAL ROUTES
# Slew repair's buffers took setup from 1.0 ns to 0.005 ns on the prior
# banks' ordered reads (run LP13), so setup is repaired after it to a margin,
# which hold repair keeps too.
set setup_margin 0.6
global_route -start_incremental
repair_design_with_free_controls -slew_margin 20
if {[sta::worst_slack -corner slow -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_file
estimate_parasitics -global_routing
report_slacks "repaired"

# ANTENNAS
# The margin keeps wires that the detailed router lengthens within the rule.
repair_antennas_on_all_nets $diode_cell diodes
check_antennas -report_file $build_dir/6_route_antenna_global.rpt

# DETAILED ROUTE
# Each reroute can break the antenna rule on nets that it lengthens, so the
# route ends only once check_antennas finds nothing, with bridges and diodes
# by turns in between and diodes alone from the fourth round. Bridges left
# eight nets of 341 after three rounds (run LP13).
proc route_in_detail {} {
  global build_dir diode_cell
  detailed_route -output_drc $build_dir/6_route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  for {set round 1} {[check_antennas -report_file $build_dir/6_route_antenna.rpt] > 0} {incr round} {
    if {$round > 6} {
      puts stderr "route: antenna violations remain after six repairs, see $build_dir/6_route_antenna.rpt"
      save_stage 6_route_failed
      exit 1
    }
    repair_antennas_on_all_nets $diode_cell [expr {$round in {1 3} ? "bridges" : "diodes"}]
    detailed_route -output_drc $build_dir/6_route_drc.rpt \
      -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  }
  drt::check_drc -output_file $build_dir/6_route_check_drc.rpt
}
route_in_detail

# EXTRACTION
# The kit's rules, the worst case for the slow corners and the best for the
# fast ones.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
proc read_extraction {} {
  global build_dir rules_dir
  foreach {rules corners} {max {slow shift_slow} min {fast shift_fast}} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/6_route_$rules.spef
    foreach corner $corners {
      read_spef -corner $corner $build_dir/6_route_$rules.spef
    }
  }
}
read_extraction
report_slacks "routed"

# REPAIR ON EXTRACTED WIRES
# Long nets through the gaps between banks read slower extracted than on
# global routes. Pins that come within a fifth of the slew limit are repaired
# here, and only the wires of the nets that changed are routed again. Each
# round's diodes and reroutes can slow other nets, so the rounds go on until
# no pin is over the target, three at most. On routed wires repair stacks
# buffers ahead of a long wire that it cannot cut, which put 30 buffers on
# one SRAM read path (-3.5 ns, runs LP14 and LP15). Nets with over 1 mm of
# wire are therefore kept from this repair and go to the ECO stage, which
# puts repeaters at the mouths of the gap or row end that they pass. A round
# that fails to halve the count ends the rounds. Three rounds of slew repair
# alone took setup from +1.2 ns to -1.3 ns (run LP13), so each round repairs
# setup to the margin.
set slew_target 0.4
set previous_slow ""
for {set round 1} {$round <= 3} {incr round} {
  set slow [llength [slow_pins $slew_target]]
  puts "route: round $round, $slow pins over $slew_target ns with the test controls free"
  if {$slow == 0 || ($previous_slow ne "" && $slow > $previous_slow / 2)} {
    break
  }
  set previous_slow $slow
  set held {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getWire] ne "NULL" &&
        [[$net getWire] getLength] > 1000 * [[ord::get_db_tech] getDbUnitsPerMicron]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  global_route -start_incremental
  repair_design_with_free_controls -slew_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
  if {[sta::worst_slack -corner slow -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_in_detail
  read_extraction
}

save_stage 6_route
report_slacks "repaired"
