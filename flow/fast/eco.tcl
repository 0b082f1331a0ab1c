# The remaining slew below takes any repeated net still over the target.
set ::later_slew_repair 1
source [file join [file dirname [info script]] .. eco.tcl]

# CLOCK EDITS
# The tree's cells and nets are kept from repair, and are freed for an edit
# alone.
proc free_for_edit {objects} {
  set kept {}
  foreach object $objects {
    lappend kept [list $object [$object isDoNotTouch]]
    $object setDoNotTouch 0
  }
  return $kept
}

proc keep_again {kept} {
  foreach entry $kept {
    lassign $entry object flag
    $object setDoNotTouch $flag
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centre_um {inst} {
  lassign [box_of $inst] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

# The nearest place with rows, searched outward in steps of 5 um, and its
# distance from the point asked for
proc rows_near {x y} {
  for {set ring 0} {$ring < 60} {incr ring} {
    set reach [expr {5.0 * $ring}]
    foreach dx [list 0 $reach -$reach] {
      foreach dy [list 0 $reach -$reach] {
        if {[placeable [expr {$x + $dx}] [expr {$y + $dy}]]} {
          return [list [expr {$x + $dx}] [expr {$y + $dy}] [expr {abs($dx) + abs($dy)}]]
        }
      }
    }
  }
  return ""
}

# LONG CLOCK WIRES
# The tree stage sets the rib stages on a tap's way at even steps along an
# L-shaped path, moved along it to the nearest rows. Where the path runs
# through a bank row, a stage can then end beside its load, far from the
# stage before: in the fast layout W9 one rib stage drove 1,950 um of wire
# to the next, which stood 18 um from its tap, and its input read 0.556 ns
# of slew at sign-off, over the 0.5 ns limit. A rib stage whose input wire
# is over long_clock_wire and whose input slew comes over the target moves
# to the middle of the way from the stage before to its own loads, on
# whichever of the two L-shaped paths has rows nearer its middle. Another
# stage or a buffer there would add its delay to the branch (0.17 and
# 0.30 ns in trials on W9's layout); the move adds none.
set long_clock_wire 1200.0
set moved_stages {}
proc middle_rows {x1 y1 x2 y2} {
  set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set best ""
  foreach corner [list [list $x2 $y1] [list $x1 $y2]] {
    lassign $corner cx cy
    set first [expr {abs($cx - $x1) + abs($cy - $y1)}]
    set half [expr {$length / 2}]
    if {$half <= $first} {
      set share [expr {$first > 0 ? $half / $first : 0.0}]
      set mx [expr {$x1 + ($cx - $x1) * $share}]
      set my [expr {$y1 + ($cy - $y1) * $share}]
    } else {
      set share [expr {($half - $first) / ($length - $first)}]
      set mx [expr {$cx + ($x2 - $cx) * $share}]
      set my [expr {$cy + ($y2 - $cy) * $share}]
    }
    set found [rows_near $mx $my]
    if {$found ne "" && ($best eq "" || [lindex $found 2] < [lindex $best 2])} {
      set best $found
    }
  }
  return $best
}

proc long_clock_wires {} {
  global long_clock_wire slew_target moved_stages
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {![regexp {^clock_(trunk|rib)_\d+_net$} [$net getName]]} {
      continue
    }
    set driver [driver_of $net]
    lassign [centre_um [$driver getInst]] x1 y1
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [centre_um [$iterm getInst]] x2 y2
      set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      set slew [get_property [get_pins $pin_name] slew_max]
      if {$length <= $long_clock_wire || $slew <= $slew_target} {
        continue
      }
      set first [$iterm getInst]
      if {![regexp {^(clock_rib_\d+)_a$} [$first getName]]} {
        report_line [format "clock wire %.0f um to %s, slew %.3f ns: not a rib stage, left" $length $pin_name $slew]
        continue
      }
      set middle [[$first findITerm Y] getNet]
      set second [[driver_of $middle] getInst]
      foreach load [$middle getITerms] {
        if {[$load isInputSignal]} {
          set second [$load getInst]
        }
      }
      set output [[$second findITerm Y] getNet]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
          lassign [centre_um [$load getInst]] lx ly
          set sum_x [expr {$sum_x + $lx}]
          set sum_y [expr {$sum_y + $ly}]
          incr count
        }
      }
      set place [middle_rows $x1 $y1 [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      if {$place eq ""} {
        error "eco: no rows near the middle of clock net [$net getName]"
      }
      lassign $place x y
      foreach inst [list $first $second] {
        set kept [free_for_edit [list $inst]]
        $inst setLocation [dbu $x] [dbu $y]
        keep_again $kept
        lappend moved_stages $inst
      }
      lappend nets $net $middle $output
      report_line [format "clock wire %.0f um to %s, slew %.3f ns: stage moved to (%.1f, %.1f)" $length $pin_name \
        $slew $x $y]
    }
  }
  return [lsort -unique $nets]
}

# LATE TAPS
# The tree stage pads early taps on estimated wires, and a tap can come out
# late once routed: in the spare layout A16 a padded tap held the latest clk
# sinks at 3.628 ns, over the 3.5 ns limit, and in a trial on run A17 a tap
# whose root buffer of the tree below stands beside it held them at 3.619 ns.
# A plain tap whose latest sink comes over insertion_target loses the pad
# just ahead of it, or else that root buffer, so that it drives the buffers
# below directly. A gate copy keeps its root buffer, since driving the
# buffers below directly its sinks came later, not earlier (trial on W9's
# layout), and skips a fanout stage on its way instead, as a plain tap does
# once it has neither pad nor root buffer left. The target lies 0.12 ns
# under the limit, since sign-off's SPEF read the insertion 0.1 ns later
# than the stage's own extraction (runs W9 and A20). A revision may set its
# own.
if {![info exists ::insertion_target]} {
  set ::insertion_target 3.38
}
# At its trunk stage the tree spreads the taps through up to three levels of
# rib stages that stand together (fanout stages). A tap's way skips the
# fanout stage nearest to it: the stage after it takes its clock from
# the stage before, which stands at the same place and has the same
# polarity. Each skip loads the stage before with one more input, which
# made its other branches later by up to 0.06 ns where a trial skipped
# fifteen, so only the taps over the target take one. A stage left with
# no load goes.
set fanout_reach 60.0
proc skip_fanout_stage {input} {
  global fanout_reach
  set load $input
  set net [$input getNet]
  for {set depth 0} {$depth < 12} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set second [$driver getInst]
    if {![regexp {^clock_rib_(twin_)?\d+_b$} [$second getName]]} {
      return ""
    }
    set middle [[$second findITerm A] getNet]
    set first_output [driver_of $middle]
    if {$first_output eq ""} {
      return ""
    }
    set first [$first_output getInst]
    set above [[$first findITerm A] getNet]
    set above_driver [driver_of $above]
    if {$above_driver ne "" && [regexp {^clock_(rib|trunk|rib_twin)_\d+_b$} [[$above_driver getInst] getName]]} {
      lassign [centre_um $second] x1 y1
      lassign [centre_um [$above_driver getInst]] x2 y2
      if {abs($x1 - $x2) + abs($y1 - $y2) <= $fanout_reach} {
        set name [$second getName]
        set kept [free_for_edit [list $net $above [$load getInst] $middle $first $second]]
        $load disconnect
        $load connect $above
        set changed [list $above]
        if {[llength [$net getITerms]] == 1} {
          foreach inst [list $second $first] {
            foreach iterm [$inst getITerms] {
              if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                $iterm disconnect
              }
            }
            odb::dbInst_destroy $inst
          }
          odb::dbNet_destroy $net
          odb::dbNet_destroy $middle
          keep_again [lrange $kept 1 2]
          set name "$name (then without load, so taken out)"
        } else {
          keep_again $kept
          lappend changed $net
        }
        return [list "fanout stage $name skipped" $changed]
      }
    }
    set load [$first findITerm A]
    set net $above
  }
  return ""
}

proc shorten_tap {tap} {
  set input [$tap findITerm [expr {[$tap findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
  set input_net [$input getNet]
  set driver [driver_of $input_net]
  if {$driver ne "" && [string match clock_pad_* [[$driver getInst] getName]] &&
      [llength [$input_net getITerms]] == 2} {
    set pad [$driver getInst]
    set name [$pad getName]
    set feed [[$pad findITerm A] getNet]
    set kept [free_for_edit [list $feed $input_net $tap $pad]]
    $input disconnect
    [$pad findITerm A] disconnect
    [$pad findITerm X] disconnect
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $input_net
    $input connect $feed
    keep_again [lrange $kept 0 0]
    $tap setDoNotTouch 1
    return [list "pad $name taken out" [list $feed]]
  }
  set output [$tap findITerm X]
  if {$output eq "NULL"} {
    return [skip_fanout_stage $input]
  }
  set output_net [$output getNet]
  set loads [lsearch -all -inline -not -exact [$output_net getITerms] $output]
  if {[llength $loads] != 1} {
    return [skip_fanout_stage $input]
  }
  set root [[lindex $loads 0] getInst]
  if {![string match *clkbuf* [[$root getMaster] getName]] || [$root findITerm X] eq "NULL"} {
    return [skip_fanout_stage $input]
  }
  set below [[$root findITerm X] getNet]
  set name [$root getName]
  set kept [free_for_edit [list $output_net $below $tap $root]]
  $output disconnect
  [$root findITerm A] disconnect
  [$root findITerm X] disconnect
  odb::dbInst_destroy $root
  odb::dbNet_destroy $output_net
  $output connect $below
  keep_again [lrange $kept 1 1]
  $tap setDoNotTouch 1
  return [list "root buffer $name taken out" [list $below]]
}

# The tap that a sink pin hangs on, through the buffers of the tree below it
proc sink_tap {inst pin_name} {
  set net [[$inst findITerm $pin_name] getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set driver_inst [$driver getInst]
    if {[regexp {^(clock_tap_|clock_gate_copy_)} [$driver_inst getName]]} {
      return $driver_inst
    }
    set input [$driver_inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc late_taps {} {
  set insertion_target $::insertion_target
  set block [ord::get_db_block]
  set tap_latest [dict create]
  foreach entry [clk_sink_arrivals] {
    lassign $entry arrival pin
    if {$arrival <= $insertion_target} {
      continue
    }
    set full_name [get_full_name $pin]
    set tap [sink_tap [$block findInst [get_full_name [get_cells -of_objects $pin]]] [lindex [split $full_name /] end]]
    if {$tap eq ""} {
      report_line [format "late sink %s at %.3f ns hangs on no tap" $full_name $arrival]
      continue
    }
    dict set tap_latest $tap $arrival
  }
  set nets {}
  dict for {tap arrival} $tap_latest {
    set edit [shorten_tap $tap]
    if {$edit eq ""} {
      report_line [format "tap %s: latest sink %.3f ns, nothing to take out or skip" [$tap getName] $arrival]
      continue
    }
    report_line [format "tap %s: latest sink %.3f ns, %s" [$tap getName] $arrival [lindex $edit 0]]
    lappend nets {*}[lindex $edit 1]
  }
  return $nets
}

# REMAINING SLEW
# Pins over the slew target on nets that repair may change, after the
# crossing repeaters. The spare layout holds nets over 1 mm from repair in
# its route stage, and those that cross no gap come here (13 pins over the
# limit at sign-off in run A16). The wire between a pair of crossing
# repeaters runs through the gap, where no buffer can stand, so it stays kept.
proc slow_pin_count {} {
  global slew_target
  set block [ord::get_db_block]
  set_max_transition $slew_target [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition 0.5 [current_design]
  set count 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[\d.]+\s+([\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name slew]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    report_line "slew $slew ns at $pin_name"
    incr count
  }
  return $count
}

proc gap_wires {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set names [lmap iterm [$net getITerms] {[$iterm getInst] getName}]
    if {[llength $names] == 2 && [llength [lsearch -all $names crossing_repeater_*]] == 2 && ![$net isDoNotTouch]} {
      lappend wires $net
    }
  }
  return $wires
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters $inst [[$inst getMaster] getName]
  }
  return $masters
}

# Only new and resized cells are legalized, the router takes the nets whose
# pins changed and those that repair touched, and the extraction is read again.
proc finish_round {before changed label} {
  global diode_cell build_dir
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $inst] &&
        [dict get $before $inst] eq [[$inst getMaster] getName] && $inst ni $::moved_stages} {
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
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_in_detail
  for {set round 0} {$round < 3 && ![clean_reports]} {incr round} {
    repair_antennas $diode_cell -ratio_margin 30
    route_in_detail
  }
  if {![clean_reports]} {
    puts stderr "eco: router or antenna violations remain after $label, see $build_dir/7_eco_*.rpt"
    exit 1
  }
  read_extraction
  report_slacks $label
  report_skew $label
}

# DETOURED NETS
# The route stage can leave a net far longer than the way between its pins,
# where capacity was short or held back, and the flow's timer reads slew at
# the end of such a wire far below sign-off's: in run A19 a buffer drove
# 1,856 um of wire to a load 479 um away, 0.917 ns at sign-off. A signal net
# with over detour_wire of wire and over twice the half perimeter of its pins
# is routed again, now that the stage holds no capacity back. A revision
# sets detour_wire to take this step.
proc detoured_nets {} {
  if {![info exists ::detour_wire]} {
    return {}
  }
  set detour_wire $::detour_wire
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set length [um [[$net getWire] getLength]]
    if {$length <= $detour_wire} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [centre_um [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [um [$box xMin]]
      lappend ys [um [$box yMin]]
    }
    set half [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$length > 2.0 * $half} {
      report_line [format "net %s: %.0f um of wire, half perimeter %.0f um, routed again" [$net getName] $length $half]
      lappend nets $net
    }
  }
  return $nets
}

# RIB TWINS
# A rib stage whose net carries over rib_wire of wire to several rib stages
# gets a twin beside it, fed from the same net as it, for the loads on the
# far side: in run A19 one stage drove 1,986 um to two stages 940 um away,
# whose inputs read 0.70 ns at sign-off and under 0.4 ns in the flow. A
# revision sets rib_wire to take this step.
set twin_count 0
proc rib_twins {} {
  global twin_count
  if {![info exists ::rib_wire]} {
    return {}
  }
  set rib_wire $::rib_wire
  set block [ord::get_db_block]
  set nets {}
  foreach net [$block getNets] {
    if {![regexp {^clock_rib_\d+_net$} [$net getName]] || [$net getWire] eq "NULL" ||
        [um [[$net getWire] getLength]] <= $rib_wire} {
      continue
    }
    set driver [driver_of $net]
    set second [$driver getInst]
    set middle [[$second findITerm A] getNet]
    set first [[driver_of $middle] getInst]
    set above [[$first findITerm A] getNet]
    lassign [centre_um $second] x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {$iterm ne $driver} {
        lassign [centre_um [$iterm getInst]] lx ly
        lappend loads [list [expr {atan2($ly - $y, $lx - $x)}] $iterm]
      }
    }
    if {[llength $loads] < 2} {
      continue
    }
    # The loads are split by direction from the stage, half to the twin.
    set loads [lsort -real -index 0 $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set kept [free_for_edit [list $net $above]]
    set cells {}
    set input $above
    foreach {suffix master} {a sky130_fd_sc_hd__clkinv_8 b sky130_fd_sc_hd__clkinv_16} {
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "clock_rib_twin_${twin_count}_$suffix"]
      lassign [rows_near $x $y] px py
      $inst setLocation [dbu $px] [dbu $py]
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $input
      set input [odb::dbNet_create $block [expr {$suffix eq "a" ? "clock_rib_twin_${twin_count}_net_a" : "clock_rib_twin_${twin_count}_net"}]]
      $input setSigType CLOCK
      [$inst findITerm Y] connect $input
      lappend cells $inst
    }
    foreach entry $moved {
      set iterm [lindex $entry 1]
      set load_kept [free_for_edit [list [$iterm getInst]]]
      $iterm disconnect
      $iterm connect $input
      keep_again $load_kept
    }
    keep_again $kept
    foreach inst $cells {
      $inst setDoNotTouch 1
    }
    foreach twin_net [list [[lindex $cells 0] findITerm Y] [[lindex $cells 1] findITerm Y]] {
      [$twin_net getNet] setDoNotTouch 1
    }
    report_line [format "rib %s: %.0f um of wire to %d stages, twin clock_rib_twin_%d for %d of them" \
      [$net getName] [um [[$net getWire] getLength]] [llength $loads] $twin_count [llength $moved]]
    incr twin_count
    lappend nets $net $above $input
  }
  return $nets
}

set before [cell_masters]
global_route -start_incremental
set changed [long_clock_wires]
# The twins and the nets to route again are routed before the slew repair
# reads their wires.
set rerouted [concat [rib_twins] [detoured_nets]]
if {[llength $rerouted] > 0} {
  finish_round $before [lsort -unique [concat $changed $rerouted]] "wires"
  set before [cell_masters]
  global_route -start_incremental
  set changed {}
}
# A revision may give capacitance a margin (cap_margin, in percent), which
# the repair then takes whatever the slews, since the timer reports only the
# worst capacitance check.
set slow_count [slow_pin_count]
if {$slow_count > 0 || [info exists ::cap_margin]} {
  set kept [gap_wires]
  foreach net $kept {
    $net setDoNotTouch 1
  }
  if {[info exists ::cap_margin]} {
    repair_design_with_free_controls -slew_margin 20 -cap_margin $::cap_margin
  } else {
    repair_design_with_free_controls -slew_margin 20
  }
  foreach net $kept {
    $net setDoNotTouch 0
  }
}
if {[llength $changed] > 0 || $slow_count > 0 || [info exists ::cap_margin]} {
  finish_round $before $changed "slew repaired"
} else {
  global_route -end_incremental
}
for {set round 1} {$round <= 5} {incr round} {
  set before [cell_masters]
  global_route -start_incremental
  set changed [late_taps]
  if {[llength $changed] == 0} {
    global_route -end_incremental
    break
  }
  finish_round $before $changed "late taps $round"
}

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
# A tap taken out above brings its sinks earlier, so hold is repaired as
# well where it fails.
proc hold_short {} {
  return [expr {[sta::worst_slack -corner fast -min] < 0 || [sta::worst_slack -corner shift_fast -min] < 0}]
}
# AREA RECOVERY
# A revision may spend the setup slack above recovery_margin on area
# (recover_area): combinational cells whose output has that much slack are
# sized down one drive at a time, largest saving first, as long as the
# output keeps the slack and its slew stays under recovery_slew, until
# recovery_goal is saved. The router's own power recovery sized nothing in
# the spare layout of run A17, where its worst setup slack lay under the
# margin.
set recovery_margin 0.3
set recovery_slew 0.35
set recovery_goal 8000.0
proc smaller_master {name} {
  if {![regexp {^(sky130_fd_sc_hd__[a-z0-9]+)_(\d+)$} $name -> family drive]} {
    return ""
  }
  foreach size {12 8 6 4 3 2 1 0} {
    if {$size < $drive} {
      set master [[ord::get_db] findMaster "${family}_$size"]
      if {$master ne "NULL"} {
        return $master
      }
    }
  }
  return ""
}
# A cell keeps its size where it drives a port or a macro pin, whose limits
# the flow's slew check above does not read (A18: SRAM address pins over
# their limit at sign-off), or a wire over recovery_wire, where the flow's
# timer reads slew far below sign-off's (A18: 0.35 ns in the flow, 0.92 ns at
# sign-off).
set recovery_wire 300.0
proc recoverable_net {net} {
  global recovery_wire
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL" ||
      ([$net getWire] ne "NULL" && [um [[$net getWire] getLength]] > $recovery_wire)} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return 0
    }
  }
  return 1
}

proc recover_area {} {
  # The test controls are constant in every mode, so the timer gives their
  # nets no slew unless they are freed, as for repair (setup). Held, their
  # buffers were sized down to 0.617 ns at the scan enables at sign-off (A19).
  set controls [get_ports {test_mode scan_en}]
  set modes [lmap mode [get_modes] {get_name $mode}]
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis $controls
  }
  set_mode func
  recover_cells
  foreach mode $modes {
    set_mode $mode
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $controls
  }
  set_mode func
}

proc recover_cells {} {
  global recovery_margin recovery_slew recovery_goal
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || [$master isBlock] || [$inst findITerm CLK] ne "NULL" ||
        [regexp {__(dlygate|clkbuf|clkinv|conb|diode|tap|fill|decap|sdlclkp|dlclkp)} [$master getName]]} {
      continue
    }
    set smaller [smaller_master [$master getName]]
    if {$smaller eq ""} {
      continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    if {$output eq "" || [$output getNet] eq "NULL" || ![recoverable_net [$output getNet]]} {
      continue
    }
    set saving [expr {[um [$master getWidth]] * [um [$master getHeight]] -
                      [um [$smaller getWidth]] * [um [$smaller getHeight]]}]
    lappend candidates [list $saving $inst $output]
  }
  set saved 0.0
  set sized 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    if {$saved >= $recovery_goal} {
      break
    }
    lassign $entry saving inst output
    set pin [get_pins "[$inst getName]/[[$output getMTerm] getName]"]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $recovery_margin + 0.1} {
      continue
    }
    set master [[$inst getMaster] getName]
    set smaller [smaller_master $master]
    replace_cell [get_cells [$inst getName]] [$smaller getName]
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack < $recovery_margin || [get_property $pin slew_max] > $recovery_slew} {
      replace_cell [get_cells [$inst getName]] $master
      continue
    }
    set saved [expr {$saved + $saving}]
    incr sized
  }
  report_line [format "area recovery: %d cells sized down, %.0f um2 saved" $sized $saved]
}
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}
if {[llength $pads] > 0 || [sta::worst_slack -corner slow -max] < $setup_margin || [hold_short] ||
    [info exists ::recover_area]} {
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
  } elseif {[hold_short]} {
    repair_timing -hold -hold_margin 0.05
  }
  if {[info exists ::recover_area]} {
    set area_before [cell_area]
    recover_area
    report_line [format "area recovery: cell area %.0f to %.0f um2" $area_before [cell_area]]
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
