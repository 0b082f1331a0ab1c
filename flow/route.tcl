source [file join [file dirname [info script]] setup.tcl]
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

# GLOBAL ROUTE
# No capacity is held back. The bands beside the current banks need every
# horizontal track at their inner ends, and a reserve of 10% on met1 alone
# still left overflow there after repair.
set_global_routing_layer_adjustment met1-met4 0.0

# A revision may hold back capacity at the south mouth of the centre gap,
# where the prior and blend streams' pins, the clock trunk and the nets
# through the gap meet, for the first detailed route only (mouth_adjustment).
proc centre_mouth {} {
  global prior_master
  set block [ord::get_db_block]
  set banks [lmap bank [macros_of $prior_master] {$bank getBBox}]
  set row_y1 [tcl::mathfunc::min {*}[lmap box $banks {$box yMin}]]
  set south [lsort -integer -index 0 [lmap box $banks {
    if {[$box yMin] != $row_y1} continue
    list [$box xMin] [$box xMax]
  }]]
  set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set best ""
  foreach left [lrange $south 0 end-1] right [lrange $south 1 end] {
    set gap_x1 [lindex $left 1]
    set gap_x2 [lindex $right 0]
    if {$best eq "" || abs(($gap_x1 + $gap_x2) / 2 - $centre) < abs(([lindex $best 0] + [lindex $best 1]) / 2 - $centre)} {
      set best [list $gap_x1 $gap_x2]
    }
  }
  lassign $best gap_x1 gap_x2
  return [list [um [expr {$gap_x1 - [dbu 50.0]}]] [um [[$block getCoreArea] yMin]] \
    [um [expr {$gap_x2 + [dbu 80.0]}]] [um [expr {$row_y1 + [dbu 10.0]}]]]
}
proc adjust_mouth {adjustment} {
  set box [centre_mouth]
  foreach layer {met1 met2 met3 met4} {
    set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
  }
  puts "route: capacity at the centre gap's south mouth ($box) reduced by $adjustment"
}
set congestion_file $build_dir/6_route_congestion.rpt
file delete $congestion_file
global_route -congestion_report_file $congestion_file -verbose
estimate_parasitics -global_routing
report_slacks "global route"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design_with_free_controls -slew_margin 20
if {[sta::worst_slack -corner slow -max] < 0} {
  repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $congestion_file
# The capacity held back at the mouth is set only now, for a fresh route of
# every net: set for the repair above, it made the nets through the mouth
# read as detours, and repair buffered them (1,266 buffers against 288 in
# the fast layout on the same floorplan).
if {[info exists ::mouth_adjustment]} {
  adjust_mouth $::mouth_adjustment
  global_route -congestion_report_file $congestion_file -verbose
}
estimate_parasitics -global_routing
report_slacks "repaired"

# ANTENNAS
# The margin keeps wires that the detailed router lengthens within the rule.
repair_antennas $diode_cell -ratio_margin 30
check_antennas -report_file $build_dir/6_route_antenna_global.rpt

# DETAILED ROUTE
# Each reroute can break the antenna rule on nets that it lengthens, so the
# route ends only once check_antennas finds nothing, repairing in between.
proc route_in_detail {} {
  global build_dir diode_cell
  detailed_route -output_drc $build_dir/6_route_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  for {set round 1} {[check_antennas -report_file $build_dir/6_route_antenna.rpt] > 0} {incr round} {
    if {$round > 3} {
      puts stderr "route: antenna violations remain after three repairs, see $build_dir/6_route_antenna.rpt"
      exit 1
    }
    repair_antennas $diode_cell -ratio_margin 30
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
if {[info exists ::mouth_adjustment]} {
  adjust_mouth 0.0
}

# REPAIR ON EXTRACTED WIRES
# Long nets through the gaps between banks read slower extracted than on
# global routes. Those that come within a fifth of the slew limit, the spread
# seen against sign-off's extraction, are repaired here, and only
# the wires of the nets that changed are routed again.
# A revision may hold nets with over hold_long_wire of routed wire from this
# repair, for the ECO stage to repeat at the gaps that they cross.
proc repair_extracted {} {
  set held {}
  if {[info exists ::hold_long_wire]} {
    foreach net [[ord::get_db_block] getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch] && [$net getWire] ne "NULL" &&
          [um [[$net getWire] getLength]] > $::hold_long_wire} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    puts "route: [llength $held] nets over $::hold_long_wire um of wire held from repair"
  }
  global_route -start_incremental
  repair_design_with_free_controls -slew_margin 20
  foreach net $held {
    $net setDoNotTouch 0
  }
  detailed_placement
  check_placement -verbose
  global_route -end_incremental
  route_in_detail
  read_extraction
}
repair_extracted

# WIDE CROSSINGS
# The nets that stay slow after that cross the bank rows and have detoured
# round a full gap on thin wires, where no buffer can stand. They are routed
# again at twice the width. Nets are chosen against a slew target below the
# constraints' 0.5 ns, since sign-off's extraction reads up to a fifth slower.
set slew_target 0.4
proc slow_nets {} {
  set block [ord::get_db_block]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set nets {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      # A violator can be a port, whose net the router widens like any other.
      set objects [get_pins -quiet $pin]
      if {[llength $objects] == 0} {
        set objects [get_ports $pin]
      }
      set net [$block findNet [get_full_name [get_nets -of_objects $objects]]]
      if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}
set_max_transition $slew_target [current_design]
set wide_nets [slow_nets]
set_max_transition 0.5 [current_design]
puts "route: [llength $wide_nets] nets routed again at twice the width"
create_ndr -name wide_crossing -width {met1 *2 met2 *2 met3 *2 met4 *2}
global_route -start_incremental
foreach net $wide_nets {
  assign_ndr -ndr wide_crossing -net [$net getName]
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental
route_in_detail
read_extraction

# The wider wires load their drivers more, so slew is repaired once more.
repair_extracted

save_stage 6_route
report_slacks "repaired"
