set long_net_span 400.0

proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return {}
    }
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend points [list [um $x] [um $y]]
    }
  }
  return $points
}

proc net_span {net} {
  set points [pin_points $net]
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A net crosses a bank when it has pins below and above the bank and its
# pins reach past both of the bank's sides or lie over its width.
set macro_boxes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}
proc crosses_bank {net} {
  global macro_boxes
  set points [pin_points $net]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  foreach box $macro_boxes {
    lassign $box bank_x1 bank_y1 bank_x2 bank_y2
    if {$y1 < $bank_y1 && $y2 > $bank_y2 && $x2 > $bank_x1 && $x1 < $bank_x2} {
      return 1
    }
  }
  return 0
}

# Long nets that cross no bank are kept to met3 and met4. A net across a bank
# row passes through a gap between banks, where met3 and met4 give it one
# vertical layer instead of two, and such nets ran three to four times their
# span round full gaps (run LP13).
set long_nets {}
set crossing_long_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [net_span $net] > $long_net_span} {
    if {[crosses_bank $net]} {
      incr crossing_long_nets
    } else {
      lappend long_nets [$net getName]
    }
  }
}

# ANTENNAS
# The trunk, ribs, gate nets and tree cells are kept from repair, and the
# antenna repair leaves kept nets and cells as they are. Ribs of met3 into
# pads broke the rule after three rounds (run LP13), so everything kept is
# released while the repair runs. The repair's own choice of repeaters and
# load gates for long met3 nets left 25 nets over 0.6 ns of slew (run LP13),
# so it takes diodes alone or bridges alone, as the caller asks. Four rib and
# gate nets that diodes could not mend took bridges to met4.
proc repair_antennas_on_all_nets {diode_cell kind} {
  set block [ord::get_db_block]
  set kept {}
  foreach object [concat [$block getNets] [$block getInsts]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend kept $object
    }
  }
  repair_antennas $diode_cell -ratio_margin 30 [dict get {diodes -diode_only bridges -jumper_only} $kind]
  foreach object $kept {
    $object setDoNotTouch 1
  }
}

# SLEW WITH FREE CONTROLS
# The timer gives the nets of constant test controls no slew, so a long scan
# enable wire reads 0.38 ns where sign-off reads 0.63 ns (run LP12). Slew is
# read with the controls free in every mode, as repair sees it.
proc slow_pins {slew_target} {
  set controls [get_ports {test_mode scan_en}]
  set modes [lmap mode [get_modes] {get_name $mode}]
  foreach mode $modes {
    set_mode $mode
    unset_case_analysis $controls
  }
  set_mode func
  set_max_transition $slew_target [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition 0.5 [current_design]
  foreach mode $modes {
    set_mode $mode
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] $controls
  }
  set_mode func
  return [regexp -all -inline -line {^\S+\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $text]
}
