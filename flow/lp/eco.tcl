source [file join [file dirname [info script]] .. setup.tcl]
set ::clock_tree_built 1
open_stage 6_route

set block [ord::get_db_block]
set diode_cell sky130_fd_sc_hd__diode_2
set repeater_cell sky130_fd_sc_hd__buf_8
set slew_target 0.4                           ;# sign-off's extraction reads up to a fifth slower
set halo 15.0
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
source [file join [file dirname [info script]] routing.tcl]
source $::env(ROUTER_HOOK)
keep_to_layers $long_nets met3 met4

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
# The rows' ends count as gaps too: a net that runs round the end of a row
# is caught as one through a gap (net26328 of run LP12 ran round the west end).
set core [$block getCoreArea]
set gaps {}
foreach first {0 1} {
  lassign [dict get $bank_boxes $first] row_x1 row_y1 -> row_y2
  lappend gaps [list [um [$core xMin]] $row_x1 $row_y1 $row_y2]
  for {set bank $first} {[dict exists $bank_boxes [expr {$bank + 2}]]} {incr bank 2} {
    lassign [dict get $bank_boxes $bank] -> -> gap_x1
    lassign [dict get $bank_boxes [expr {$bank + 2}]] gap_x2
    lappend gaps [list $gap_x1 $gap_x2 $row_y1 $row_y2]
  }
  lassign [dict get $bank_boxes $bank] -> -> row_x2
  lappend gaps [list $row_x2 [um [$core xMax]] $row_y1 $row_y2]
}

# The gap through which a routed net crosses a bank row, as the x of its
# vertical wire there and the row's lower and upper edge. A wire may run
# along a bank's edge, 0.8 um inside its box (run LP16).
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
        if {$gap_x1 - 2.0 <= $x && $x <= $gap_x2 + 2.0 && $y1 < $middle && $middle < $y2} {
          return [list $x $row_y1 $row_y2]
        }
      }
    }
    set previous $point
  }
  return ""
}

# CROSSING NETS
# Nets whose slew comes near the limit on extracted wires, with the test
# controls free, and that cross a bank row through a gap. The centre gap of
# the south row is full with the prior stream's input registers and the clock
# trunk, so such a net takes the next gap and runs three times its straight
# length, where no row lies to break it. Clock nets are left to the tree. The
# nets over the target that cross no gap are listed for repair.
set uncrossed_nets {}
proc crossing_nets {} {
  global slew_target uncrossed_nets
  set block [ord::get_db_block]
  set found [dict create]
  foreach line [slow_pins $slew_target] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1 || [llength [get_property $pin clocks]] > 0} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [dict exists $found $net] || $net in $uncrossed_nets} {
      continue
    }
    set crossing [gap_crossing $net]
    if {$crossing eq ""} {
      report_line "slew $slew ns at $pin_name, net [$net getName] crosses no gap: repaired below"
      lappend uncrossed_nets $net
      continue
    }
    report_line "slew $slew ns at $pin_name, net [$net getName] crosses at x [format %.2f [lindex $crossing 0]] um"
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

# ROUTING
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

# Each slow net that crosses a gap gets its repeater pair, the repeaters are
# legalized with every other cell locked, the changed nets are routed again
# and the layout extracted. Rerouted long nets can break the antenna rule
# again, so bridges and diodes go in by turns and the nets are routed again,
# six rounds at most. The count of repeated nets is returned.
proc repeat_crossings {} {
  global block build_dir diode_cell slew_target
  set crossings [crossing_nets]
  if {[dict size $crossings] == 0} {
    report_line "no crossing net over $slew_target ns"
    return 0
  }
  set repeaters {}
  set changed_nets {}
  dict for {net crossing} $crossings {
    set repeaters [concat $repeaters [split_crossing $net $crossing]]
    lappend changed_nets $net
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $repeaters} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  global_route -start_incremental
  foreach net $changed_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  route_in_detail
  for {set round 0} {$round < 6 && ![clean_reports]} {incr round} {
    repair_antennas_on_all_nets $diode_cell [expr {$round in {0 2} ? "bridges" : "diodes"}]
    route_in_detail
  }
  if {![clean_reports]} {
    puts stderr "eco: router or antenna violations remain, see $build_dir/7_eco_*.rpt"
    exit 1
  }

  read_extraction
  report_slacks "after"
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
  if {$missed} {
    report_line "a repeated net is still over $slew_target ns: repaired below"
  }
  return [dict size $crossings]
}

repeat_crossings

# REPAIR ROUNDS
proc lock_placed {keep} {
  set free [dict create]
  foreach inst $keep {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}

# Cells that are new or of another master since the given list
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $before $inst] || [dict get $before $inst] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# Pins over the target on nets that repair may change. The tree's kept nets
# are listed but not counted, since a round of repair cannot mend them and
# its reroutes and diodes slowed other nets (run LP16).
proc slow_pin_count {} {
  global slew_target
  set block [ord::get_db_block]
  set count 0
  foreach line [slow_pins $slew_target] {
    regexp {^(\S+)} $line -> pin_name
    set pin [get_pins -quiet $pin_name]
    set net "NULL"
    if {[llength $pin] == 1} {
      set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    }
    if {$net ne "NULL" && [$net isDoNotTouch]} {
      report_line "over target on a kept net: $line"
    } else {
      report_line "over target: $line"
      incr count
    }
  }
  return $count
}

# Only the new and resized cells are legalized, and the router takes the nets
# whose pins changed. Antennas are repaired in up to six rounds.
proc place_and_route {before} {
  global build_dir diode_cell
  set locked [lock_placed [changed_cells $before]]
  detailed_placement
  unlock $locked
  check_placement -verbose
  global_route -end_incremental
  route_in_detail
  for {set round 0} {$round < 6 && ![clean_reports]} {incr round} {
    repair_antennas_on_all_nets $diode_cell [expr {$round in {0 2} ? "bridges" : "diodes"}]
    route_in_detail
  }
  if {![clean_reports]} {
    puts stderr "eco: router or antenna violations remain, see $build_dir/7_eco_*.rpt"
    exit 1
  }
  read_extraction
}

# REMAINING SLEW
# Pins over the target that the crossing repeaters leave, and those on nets
# that cross no gap, such as net26328 of run LP12, are repaired on the
# extracted wires: the driver is sized up or a repeater added.
set slow_count [slow_pin_count]
report_line "$slow_count pins over $slew_target ns after the crossing repeaters"
if {$slow_count > 0} {
  set before [cell_masters]
  global_route -start_incremental
  repair_design_with_free_controls -slew_margin 20
  place_and_route $before
  report_slacks "slew repaired"
}

# PAD AND GATE TAP DRIVES
# A clock pad buffer or gate tap whose output slew comes over the target is
# sized up to drive its wire, as in the fast revision.
set pads {}
foreach inst [$block getInsts] {
  if {([string match clock_pad_* [$inst getName]] || [string match clock_gate_tap_* [$inst getName]]) &&
      [get_property [get_pins [$inst getName]/X] slew_max] > $slew_target} {
    lappend pads [$inst getName]
  }
}

# GATE COPY SPLITS
# A gate copy whose clock pins see over leaf_slew_limit at ss gets a second
# copy beside the half of its registers away from it. 0.24 ns at ss is
# about 0.135 ns at tt, where sign-off holds clock pins to 0.15 ns: eight
# registers on 157 um of routed wire read 0.271 ns at ss and 0.152 ns at tt
# (run LP26).
set leaf_slew_limit 0.24
set slow_copies {}
set copy_index 0
foreach inst [$block getInsts] {
  if {![regexp {dlclkp} [[$inst getMaster] getName]]} {
    continue
  }
  regexp {^clock_gate_copy_(\d+)$} [$inst getName] -> number
  if {[info exists number]} {
    set copy_index [expr {max($copy_index, $number + 1)}]
    unset number
  }
  set worst 0.0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst > $leaf_slew_limit} {
    lappend slow_copies [list $inst $worst]
  }
}

proc split_copy {copy worst name} {
  global block
  set net [[$copy findITerm GCLK] getNet]
  lassign [$copy getLocation] copy_x copy_y
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list [expr {abs($x - $copy_x) + abs($y - $copy_y)}] $iterm $x $y]
    }
  }
  # The registers are halved across their wider side, and the half away from the copy moves
  set xs [lmap sink $sinks {lindex $sink 2}]
  set ys [lmap sink $sinks {lindex $sink 3}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set low [lrange $sinks 0 [expr {$half - 1}]]
  set high [lrange $sinks $half end]
  set copy_place [expr {$axis == 2 ? $copy_x : $copy_y}]
  set middle [lindex $sinks $half $axis]
  set far [expr {$copy_place < $middle ? $high : $low}]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $far {
    set sum_x [expr {$sum_x + [lindex $sink 2]}]
    set sum_y [expr {$sum_y + [lindex $sink 3]}]
  }
  lassign [placeable_near [um [expr {$sum_x / [llength $far]}]] [um [expr {$sum_y / [llength $far]}]]] x y
  set split [odb::dbInst_create $block [$copy getMaster] $name]
  $split setLocation [dbu $x] [dbu $y]
  $split setPlacementStatus PLACED
  foreach pin {CLK GATE SCE} {
    set pin_net [[$copy findITerm $pin] getNet]
    set kept [$pin_net isDoNotTouch]
    $pin_net setDoNotTouch 0
    [$split findITerm $pin] connect $pin_net
    $pin_net setDoNotTouch $kept
  }
  set split_net [odb::dbNet_create $block "clock_gate_net_[string range $name 16 end]"]
  $split_net setSigType CLOCK
  [$split findITerm GCLK] connect $split_net
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach sink $far {
    set iterm [lindex $sink 1]
    $iterm disconnect
    $iterm connect $split_net
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setDoNotTouch $kept
  $split_net setDoNotTouch $kept
  $split setDoNotTouch 1
  report_line [format "%s split at %.3f ns: %d registers to %s" [$copy getName] $worst [llength $far] $name]
}

# SETUP AND POWER
# Setup is repaired to a margin of 0.6 ns, and the slack above it is then
# spent on smaller cells, which takes power from repeaters and gates sized
# beyond their loads, with the slew target as the limit, since at the
# constraints' 0.5 ns it left 1,167 pins over the target (run LP14). Hold is
# repaired again behind the smaller cells, to
# half the earlier stages' margin: at 0.1 ns this stage added 919 buffers to
# a layout that met hold at ff by 0.088 ns on its extraction (run LP12).
set setup_margin 0.6
set before [cell_masters]
global_route -start_incremental
foreach name $pads {
  set cell [get_cells $name]
  unset_dont_touch $cell
  replace_cell $cell sky130_fd_sc_hd__clkbuf_8
  set_dont_touch $cell
  report_line "$name sized up to clkbuf_8"
}
foreach entry $slow_copies {
  split_copy {*}$entry "clock_gate_copy_$copy_index"
  incr copy_index
}
if {[sta::worst_slack -corner slow -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}
set_max_transition $slew_target [current_design]
repair_timing -recover_power 100 -setup_margin $setup_margin
set_max_transition 0.5 [current_design]
repair_timing -hold -hold_margin 0.05 -setup_margin $setup_margin
report_line "[llength [changed_cells $before]] cells new or resized for setup, power and hold"
place_and_route $before
report_slacks "power recovered"

# FINAL SLEW
# The smaller cells can leave pins over the target, which get up to three
# more rounds of repair. The stage fails on any pin over 0.43 ns: on nets of the default
# width sign-off reads up to 4% more resistance and 13% more capacitance than
# this stage's extraction (record Extraction of long wires), so 0.43 ns here
# is 0.5 ns there.
set check_target 0.43
# A round repeats the slow nets that cross a gap first, since repair put its
# buffers for such a net on the driver's side, whose wire then ran 1.7 mm
# round the full gap (run LP23).
for {set round 1} {$round <= 3 && [set slow_count [slow_pin_count]] > 0} {incr round} {
  report_line "$slow_count pins over $slew_target ns, round $round after power recovery"
  if {[repeat_crossings] > 0 && [slow_pin_count] == 0} {
    break
  }
  set before [cell_masters]
  global_route -start_incremental
  repair_design_with_free_controls -slew_margin 20
  place_and_route $before
  report_slacks "slew repaired"
}
set slow_lines [slow_pins $check_target]
foreach line $slow_lines {
  report_line "over $check_target ns: $line"
}
set slow_count [llength $slow_lines]
if {$slow_count > 0} {
  puts stderr "eco: $slow_count pins remain over $check_target ns"
  save_stage 7_eco_failed
  exit 1
}

save_stage 7_eco
