source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage 6_route

set block [ord::get_db_block]
set diode_cell sky130_fd_sc_hd__diode_2
set repeater_cell sky130_fd_sc_hd__buf_8
set slew_target 0.4                           ;# sign-off's extraction reads up to a fifth slower
set long_wire 1000.0
set halo 15.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc report_line {text} {
  global build_dir
  puts "eco: $text"
  set report [open $build_dir/eco.rpt a]
  puts $report $text
  close $report
}
file delete $build_dir/eco.rpt

proc report_slacks {label} {
  report_line [format "%-14s setup %7.3f ns  hold %7.3f ns  shift setup %7.3f ns  shift hold %7.3f ns" $label \
    [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
    [sta::worst_slack -corner shift_slow -max] [sta::worst_slack -corner shift_fast -min]]
}

# EXTRACTION
# The technology LEF gives the cuts no resistance, so the kit's contact
# values are set first. Long nets with many vias read closer to sign-off so.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
proc read_extraction {} {
  global build_dir rules_dir
  foreach {rules corners} {max {slow shift_slow} min {fast shift_fast}} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/7_eco_$rules.spef
    foreach corner $corners {
      read_spef -corner $corner $build_dir/7_eco_$rules.spef
    }
  }
}
read_extraction
report_slacks "routed"

# BANK GAPS
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set bank_boxes [dict create]
foreach inst [macros_of $prior_master] {
  dict set bank_boxes [bank_index $inst] [box_of $inst]
}
set gaps {}
foreach first {0 1} {
  lassign [dict get $bank_boxes $first] -> row_y1 -> row_y2
  for {set bank $first} {[dict exists $bank_boxes [expr {$bank + 2}]]} {incr bank 2} {
    lassign [dict get $bank_boxes $bank] -> -> gap_x1
    lassign [dict get $bank_boxes [expr {$bank + 2}]] gap_x2
    lappend gaps [list $gap_x1 $gap_x2 $row_y1 $row_y2]
  }
}

# The gap through which a routed net crosses a bank row, as the x of its
# vertical wire there and the row's lower and upper edge
proc gap_crossing {net} {
  global gaps
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} {
      set previous ""
      continue
    }
    set point [$decoder getPoint]
    if {$previous ne "" && [lindex $point 0] == [lindex $previous 0]} {
      set x [um [lindex $point 0]]
      set y1 [um [expr {min([lindex $point 1], [lindex $previous 1])}]]
      set y2 [um [expr {max([lindex $point 1], [lindex $previous 1])}]]
      foreach gap $gaps {
        lassign $gap gap_x1 gap_x2 row_y1 row_y2
        set middle [expr {($row_y1 + $row_y2) / 2}]
        if {$gap_x1 <= $x && $x <= $gap_x2 && $y1 < $middle && $middle < $y2} {
          return [list $x $row_y1 $row_y2]
        }
      }
    }
    set previous $point
  }
  return ""
}

# CROSSING NETS
# Nets whose slew comes near the limit on extracted wires and that cross a
# bank row through a gap. The centre gap of the south row is full with the
# prior stream's input registers and the clock trunk, so such a net takes
# the next gap and runs three times its straight length, where no row lies
# to break it. Clock nets are left to the tree.
proc crossing_nets {} {
  global slew_target long_wire
  set block [ord::get_db_block]
  set_max_transition $slew_target [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition 0.5 [current_design]
  set found [dict create]
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1 || [llength [get_property $pin clocks]] > 0} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [dict exists $found $net]} {
      continue
    }
    set crossing [gap_crossing $net]
    if {$crossing eq ""} {
      report_line "slew $slew ns at $pin_name, net [$net getName] crosses no gap: left"
      continue
    }
    report_line "slew $slew ns at $pin_name, net [$net getName] crosses at x [format %.2f [lindex $crossing 0]] um"
    dict set found $net $crossing
  }

  # The flow's timer reads the slew at the end of a long detoured wire far
  # below sign-off's: 0.364 against 0.686 ns at a buf_4 behind 1,575 um of
  # wire, with the two extractions within 6% of each other. A net with over
  # long_wire of routed wire that crosses a gap is therefore repeated too.
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $found $net] || [$net getWire] eq "NULL"} {
      continue
    }
    set length [um [[$net getWire] getLength]]
    set driven 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
    if {$length <= $long_wire || !$driven} {
      continue
    }
    set crossing [gap_crossing $net]
    if {$crossing eq ""} {
      report_line "wire [format %.0f $length] um, net [$net getName] crosses no gap: left"
      continue
    }
    report_line "wire [format %.0f $length] um, net [$net getName] crosses at x [format %.2f [lindex $crossing 0]] um"
    dict set found $net $crossing
  }
  return $found
}

# REPEATERS
proc placeable {x y} {
  set point_x [dbu $x]
  set point_y [dbu $y]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $point_x && $point_x <= [$box xMax] && [$box yMin] <= $point_y && $point_y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# The nearest place with rows, searched outward in steps of 2 um
proc placeable_near {x y} {
  for {set ring 0} {$ring < 50} {incr ring} {
    set reach [expr {2.0 * $ring}]
    foreach dx [list 0 $reach -$reach] {
      foreach dy [list 0 $reach -$reach] {
        if {[placeable [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}]]
        }
      }
    }
  }
  error "no row near ($x, $y)"
}

proc pin_y {iterm} {
  lassign [box_of [$iterm getInst]] -> y1 -> y2
  return [expr {($y1 + $y2) / 2}]
}

# A repeater stands at each mouth of the gap. The loads beyond the row move
# behind the pair, and the driver's wire ends at the first repeater.
set repeater_count 0
proc new_repeater {x y input_net} {
  global repeater_cell repeater_count
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $repeater_cell] "crossing_repeater_$repeater_count"]
  lassign [placeable_near $x $y] place_x place_y
  $inst setLocation [dbu $place_x] [dbu $place_y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block "crossing_repeater_net_$repeater_count"]
  [$inst findITerm X] connect $output_net
  incr repeater_count
  return [list $inst $output_net]
}

proc split_crossing {net crossing} {
  global halo
  lassign $crossing x row_y1 row_y2
  set middle [expr {($row_y1 + $row_y2) / 2}]
  set driver ""
  set far_loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set from_south [expr {[pin_y $driver] < $middle}]
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver && [$iterm isInputSignal] && ([pin_y $iterm] < $middle) != $from_south} {
      lappend far_loads $iterm
    }
  }
  set south_y [expr {$row_y1 - $halo - 3.0}]
  set north_y [expr {$row_y2 + $halo + 3.0}]
  set near_y [expr {$from_south ? $south_y : $north_y}]
  set far_y [expr {$from_south ? $north_y : $south_y}]
  lassign [new_repeater $x $near_y $net] near_inst near_net
  lassign [new_repeater $x $far_y $near_net] far_inst far_net
  foreach iterm $far_loads {
    $iterm disconnect
    $iterm connect $far_net
  }
  report_line "[$net getName]: [llength $far_loads] loads behind [$near_inst getName] and [$far_inst getName]"
  return [list $near_inst $far_inst]
}

set crossings [crossing_nets]
if {[dict size $crossings] == 0} {
  report_line "no crossing net over $slew_target ns"
}
set repeaters {}
set changed_nets {}
dict for {net crossing} $crossings {
  set repeaters [concat $repeaters [split_crossing $net $crossing]]
  lappend changed_nets $net
}

# CLOCK SKEW
# The tree stage pads early taps by estimated wires and stops short of the
# latest tap, rounding each tap down to whole pads. On routed wires a few taps
# can then come over the skew limit early: in the base layout of the repaired
# RTL, clk skew was 0.617 ns, its four earliest taps 0.56 to 0.62 ns ahead of
# the latest sink. A tap whose earliest sink comes more than skew_target ahead
# of the latest clk sink gets pads ahead of its input, as many as bring that
# sink within the target without its own latest sink passing the latest.
set skew_target 0.55
set pad_cell sky130_fd_sc_hd__clkbuf_2
set pad_delay 0.16
proc tap_of {inst} {
  for {set depth 0} {$depth < 6} {incr depth} {
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^(clock_tap_|clock_gate_copy_)} [$driver getName]]} {
      return $driver
    }
    set inst $driver
  }
  return ""
}

proc clk_sink_arrivals {} {
  set arrivals {}
  foreach pin [get_pins [all_registers -clock clk -clock_pins]] {
    lappend arrivals [list [get_property $pin arrival_max_rise] $pin]
  }
  return [lsort -real -index 0 $arrivals]
}

proc report_skew {label} {
  set arrivals [clk_sink_arrivals]
  set earliest [lindex $arrivals 0 0]
  set latest [lindex $arrivals end 0]
  report_line [format "%-14s clk insertion %.3f ns  earliest %.3f ns  skew %.3f ns" $label $latest $earliest \
    [expr {$latest - $earliest}]]
}

report_skew "routed"
set arrivals [clk_sink_arrivals]
set latest [lindex $arrivals end 0]
set tap_range [dict create]
foreach entry $arrivals {
  lassign $entry arrival pin
  set tap [tap_of [$block findInst [get_full_name [get_cells -of_objects $pin]]]]
  if {$tap eq ""} {
    continue
  }
  if {![dict exists $tap_range $tap]} {
    dict set tap_range $tap [list $arrival $arrival]
  }
  dict set tap_range $tap [list [lindex [dict get $tap_range $tap] 0] $arrival]
}
set pad_count 0
dict for {tap range} $tap_range {
  lassign $range earliest tap_latest
  if {$earliest >= $latest - $skew_target} {
    continue
  }
  set count [expr {int(ceil(($latest - $skew_target - $earliest) / $pad_delay))}]
  set count [expr {min($count, int(floor(($latest - 0.02 - $tap_latest) / $pad_delay)))}]
  report_line [format "tap %s: sinks at %.3f to %.3f ns, %d pads" [$tap getName] $earliest $tap_latest $count]
  set input [$tap findITerm [expr {[$tap findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  lassign [box_of $tap] x1 y1 x2 y2
  for {set pad 0} {$pad < $count} {incr pad} {
    # The tree's nets and cells are kept from repair, and are freed for the edit alone.
    set net [$input getNet]
    set kept [$net isDoNotTouch]
    set tap_kept [$tap isDoNotTouch]
    $net setDoNotTouch 0
    $tap setDoNotTouch 0
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] "clock_pad_eco_$pad_count"]
    lassign [placeable_near [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]] place_x place_y
    $inst setLocation [dbu $place_x] [dbu $place_y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set pad_net [odb::dbNet_create $block "clock_pad_eco_net_$pad_count"]
    $pad_net setSigType CLOCK
    [$inst findITerm X] connect $pad_net
    $input disconnect
    $input connect $pad_net
    $net setDoNotTouch $kept
    $pad_net setDoNotTouch $kept
    $tap setDoNotTouch $tap_kept
    $inst setDoNotTouch 1
    lappend repeaters $inst
    if {[$net getWire] ne "NULL"} {
      lappend changed_nets $net
    }
    incr pad_count
  }
}
set changed_nets [lsort -unique $changed_nets]

# NPC SPACING
# Every legalization keeps a site clear at the left edge of and2_0 (setup).
# Its right edge can break the kit's npc.2 rule too, which neither the placer
# nor the router sees: sign-off's DRC found four such pairs in the base layout
# of the repaired RTL, with an o21ai_0 or a buf_1 on the right. Each and2_0
# that has a cell abutting on its right is moved to a place with a site clear
# on both sides, and its nets are routed again.
set right_edges [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set right_edges "[$box yMin] [$box xMin]" $inst
}
set npc_cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__and2_0" && [dict exists $right_edges "[$box yMin] [$box xMax]"]} {
    lappend npc_cells $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        lappend changed_nets $net
      }
    }
  }
}
set changed_nets [lsort -unique $changed_nets]
report_line "[llength $npc_cells] and2_0 cells abut a cell on their right and are moved"

# PLACEMENT
# Only the repeaters and the cells above are legalized, the other cells are
# locked meanwhile.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repeaters && $inst ni $npc_cells} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters [get_lib_cells sky130_fd_sc_hd__and2_0] -left 1 -right 1
detailed_placement
set_placement_padding -masters [get_lib_cells sky130_fd_sc_hd__and2_0] -left 1
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING
global_route -start_incremental
foreach net $changed_nets {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental

proc route_in_detail {} {
  global build_dir
  detailed_route -output_drc $build_dir/7_eco_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  drt::check_drc -output_file $build_dir/7_eco_check_drc.rpt
  check_antennas -report_file $build_dir/7_eco_antenna.rpt
}

# The reports are empty when clean
proc clean_reports {} {
  global build_dir
  foreach name {7_eco_drc.rpt 7_eco_check_drc.rpt 7_eco_antenna.rpt} {
    if {![file exists $build_dir/$name] || [file size $build_dir/$name] > 0} {
      return 0
    }
  }
  return 1
}

# Rerouted long nets can break the antenna rule again, so diodes are
# repaired and the nets routed again, three rounds at most.
route_in_detail
for {set round 0} {$round < 3 && ![clean_reports]} {incr round} {
  repair_antennas $diode_cell -ratio_margin 30
  route_in_detail
}
if {![clean_reports]} {
  puts stderr "eco: router or antenna violations remain, see $build_dir/7_eco_*.rpt"
  exit 1
}

# RESULT
read_extraction
report_slacks "after"
report_skew "after"
set missed 0
foreach inst $repeaters {
  set net [[$inst findITerm X] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin_name] slew_max]
      report_line [format "slew %.3f ns at %s" $slew $pin_name]
      if {$slew > $slew_target} {
        set missed 1
      }
    }
  }
}
foreach net $changed_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      report_line [format "slew %.3f ns at %s" [get_property [get_pins $pin_name] slew_max] $pin_name]
    }
  }
}
# A revision whose ECO stage repairs the remaining slew next
# (later_slew_repair) goes on to that repair.
if {$missed && [info exists ::later_slew_repair]} {
  report_line "a repeated net is still over $slew_target ns, left to the slew repair that follows"
} elseif {$missed} {
  puts stderr "eco: a repeated net is still over $slew_target ns"
  exit 1
}

save_stage 7_eco
