# SETTINGS
# Environment variables override the database, the chain list and the
# utilization target. REFERENCE_DEF names an earlier revision's DEF whose
# macros and die area must stand exactly as in the database, and
# REFERENCE_CHAINS its chain list, whose chains must stay as they were.
# SPARE_ISLANDS names the island list of a revision with spare cells.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

set misses {}
proc miss {message} {
  global misses
  lappend misses $message
}

proc stop {message} {
  puts stderr "check_floorplan: FAIL: $message"
  exit 1
}

if {![info exists ::env(FLOW_BUILD)]} {
  stop "environment variable FLOW_BUILD is not set"
}
set database [setting CHECK_DB $::env(FLOW_BUILD)/4_place.odb]
set chain_file [setting CHAINS $::env(FLOW_BUILD)/chains.txt]
set flow_setup [setting FLOW_SETUP flow/setup.tcl]
foreach file [list $database $chain_file $flow_setup] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}

# TARGETS
set utilization_target [setting UTILIZATION_TARGET 0.45]
set utilization_tolerance 0.03                ;# of the free area, either way
# A layout on an earlier revision's outline is held to a ceiling instead of the target band.
set utilization_max [setting UTILIZATION_MAX ""]
set aspect_target 1.4
set aspect_tolerance 0.01
set halo 15.0
set nominal_width 2060.0
set narrow_gap 25.0
set far_east 1900.0
set edge_tolerance 0.5
set prior_master sky130_sram_1kbyte_1rw1r_32x256_8
set current_master sky130_sram_2kbyte_1rw1r_32x512_8
set core_chains 7

read_db $database
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 1e-6 && $bx1 < $ax2 - 1e-6 && $ay1 < $by2 - 1e-6 && $by1 < $ay2 - 1e-6}]
}

set die [$block getDieArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_x1 die_y1 die_x2 die_y2
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x1 core_y1 core_x2 core_y2

# MACROS
set banks [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ne $prior_master && $master ne $current_master} {
    continue
  }
  if {![regexp {bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    miss "macro [$inst getName] has no bank index"
    continue
  }
  set role [expr {$master eq $prior_master ? "prior" : "current"}]
  dict set banks $role $index $inst
}
if {[dict size [dict get $banks prior]] != 8 || [dict size [dict get $banks current]] != 2} {
  stop "expected 8 prior and 2 current banks"
}
proc bank_box {role index} {
  global banks
  return [box_of [dict get $banks $role $index]]
}

set die_middle [expr {($die_y1 + $die_y2) / 2}]
foreach index {0 1 2 3 4 5 6 7} {
  set inst [dict get $banks prior $index]
  set orientation [$inst getOrient]
  lassign [bank_box prior $index] x1 y1 x2 y2
  if {$index % 2 == 0} {
    if {$orientation ne "R0" || $y2 > $die_middle} {
      miss "prior bank $index is $orientation at y $y1, not R0 in the south row"
    }
  } else {
    if {$orientation ne "MX" || $y1 < $die_middle} {
      miss "prior bank $index is $orientation at y $y1, not MX in the north row"
    }
    if {abs($x1 - [lindex [bank_box prior [expr {$index - 1}]] 0]) > 1e-3} {
      miss "prior bank $index does not stand over bank [expr {$index - 1}]"
    }
  }
  if {$index >= 2 && [lindex [bank_box prior [expr {$index - 2}]] 0] >= $x1} {
    miss "prior bank $index is not east of bank [expr {$index - 2}]"
  }
}
lassign [bank_box prior 0] -> south_y1 -> south_y2
lassign [bank_box prior 1] -> north_y1 -> north_y2
foreach index {0 1} {
  set inst [dict get $banks current $index]
  lassign [bank_box current $index] x1 y1 x2 y2
  if {[$inst getOrient] ne "R0" || $y1 < $south_y2 || $y2 > $north_y1} {
    miss "current bank $index is [$inst getOrient] at y $y1, not R0 in the middle band"
  }
}
if {[lindex [bank_box current 0] 0] > [lindex [bank_box prior 0] 0] ||
    [lindex [bank_box current 1] 2] < [lindex [bank_box prior 6] 2]} {
  miss "the current banks do not stand at the west and east ends of the middle band"
}

# Macros on the placement grid, each with its top edge 0.8 to 1.5 um above
# a 6.9 um route grid line
set site_width 0.46
set row_height 2.72
foreach role {prior current} {
  dict for {index inst} [dict get $banks $role] {
    lassign [box_of $inst] x1 y1 x2 y2
    set column [expr {($x1 - $core_x1) / $site_width}]
    set row [expr {($y1 - $core_y1) / $row_height}]
    if {abs($column - round($column)) > 1e-3 || abs($row - round($row)) > 1e-3} {
      miss "$role bank $index at ($x1, $y1) is off the placement grid"
    }
    set above [expr {$y2 - floor($y2 / 6.9) * 6.9}]
    if {$above < 0.8 - 1e-6 || $above > 1.5 + 1e-6} {
      miss [format "%s bank %s top edge lies %.2f um above the route grid" $role $index $above]
    }
  }
}

# REFERENCE
# Every macro of the reference at the same place and in the same orientation,
# with no macro added or removed, and the same die area.
set reference_def [setting REFERENCE_DEF ""]
if {$reference_def ne ""} {
  if {![file exists $reference_def]} {
    stop "no reference $reference_def"
  }
  set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  set macro_pattern "^\\s*- (\\S+) ($prior_master|$current_master) \\+ (?:FIXED|PLACED) \\( (-?\\d+) (-?\\d+) \\) (\\S+)"
  set reference_macros [dict create]
  set reference_pins [dict create]
  set reference_die ""
  set in_pins 0
  set pin_name ""
  set pin_rect ""
  set supply 0
  set handle [open $reference_def]
  while {[gets $handle line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> rx1 ry1 rx2 ry2]} {
      set reference_die [list $rx1 $ry1 $rx2 $ry2]
    } elseif {[regexp {^PINS } $line]} {
      set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
      set in_pins 0
    } elseif {$in_pins} {
      # A pin's centre is its placed point plus the middle of its rectangle, for pins placed with orientation N.
      if {[regexp {^\s*- (\S+) \+ NET} $line -> pin_name]} {
        set pin_name [string map {\\ {}} $pin_name]
        set pin_rect ""
        set supply [regexp {\+ SPECIAL|\+ USE (POWER|GROUND)} $line]
      }
      if {$supply} {
        continue
      }
      if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer px1 py1 px2 py2]} {
        set pin_rect [list $layer [expr {($px1 + $px2) / 2}] [expr {($py1 + $py2) / 2}]]
      }
      if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> px py orient]} {
        if {$orient ne "N" || $pin_rect eq ""} {
          stop "cannot read the place of pin $pin_name in $reference_def"
        }
        lassign $pin_rect layer dx dy
        dict set reference_pins $pin_name [list $layer [expr {$px + $dx}] [expr {$py + $dy}]]
      }
    } elseif {[regexp $macro_pattern $line -> name master x y orient]} {
      dict set reference_macros [string map {\\ {}} $name] [list $x $y [dict get $def_orients $orient]]
    }
  }
  close $handle
  if {[dict size $reference_macros] != 10} {
    stop "expected 10 macros in $reference_def, read [dict size $reference_macros]"
  }
  if {$reference_die ne [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]} {
    miss "die area [$die xMin] [$die yMin] [$die xMax] [$die yMax] differs from the reference's $reference_die"
  }
  set matched 0
  foreach role {prior current} {
    dict for {index inst} [dict get $banks $role] {
      set name [string map {\\ {}} [$inst getName]]
      if {![dict exists $reference_macros $name]} {
        miss "macro $name is not in the reference"
        continue
      }
      lassign [$inst getLocation] x y
      set now [list $x $y [$inst getOrient]]
      if {$now ne [dict get $reference_macros $name]} {
        miss "macro $name stands at $now, the reference at [dict get $reference_macros $name]"
      }
      incr matched
    }
  }
  puts "reference     $matched of [dict size $reference_macros] macros compared with $reference_def"

  # Every signal port stands where the reference puts it, on the same layer.
  set pins_matched 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    if {![dict exists $reference_pins $name]} {
      miss "port $name is not placed in the reference"
      continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      miss "port $name has other than one pin shape"
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set now [list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$now ne [dict get $reference_pins $name]} {
      miss "port $name stands at $now, the reference at [dict get $reference_pins $name]"
    }
    incr pins_matched
  }
  if {$pins_matched != [dict size $reference_pins]} {
    miss "$pins_matched ports compared, the reference places [dict size $reference_pins]"
  }
  puts "reference     $pins_matched of [dict size $reference_pins] ports compared with $reference_def"
}

# OUTLINE
set die_width [expr {$die_x2 - $die_x1}]
set die_height [expr {$die_y2 - $die_y1}]
set aspect [expr {$die_width / $die_height}]
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
  miss [format "outline is %.3f:1, not %.2f:1" $aspect $aspect_target]
}
set core_width [expr {$core_x2 - $core_x1}]
set largest_gap 0.0
foreach row_start {0 1} {
  foreach column {0 1 2} {
    set bank [expr {2 * $column + $row_start}]
    set gap [expr {[lindex [bank_box prior [expr {$bank + 2}]] 0] - [lindex [bank_box prior $bank] 2]}]
    set largest_gap [expr {max($largest_gap, $gap)}]
  }
}
if {$core_width < $nominal_width && $largest_gap > $narrow_gap + 1e-3} {
  miss [format "core is %.2f um wide, under %.0f um, with bank gaps of %.2f um" $core_width $nominal_width $largest_gap]
}

# UTILIZATION
# Standard cells and taps over the core less the macros and their halos
set keepouts {}
foreach role {prior current} {
  dict for {index inst} [dict get $banks $role] {
    lassign [box_of $inst] x1 y1 x2 y2
    lappend keepouts [list [expr {max($core_x1, $x1 - $halo)}] [expr {max($core_y1, $y1 - $halo)}] \
      [expr {min($core_x2, $x2 + $halo)}] [expr {min($core_y2, $y2 + $halo)}]]
  }
}
proc union_area {rects} {
  set xs [lsort -real -unique [concat {*}[lmap rect $rects {list [lindex $rect 0] [lindex $rect 2]}]]]
  set ys [lsort -real -unique [concat {*}[lmap rect $rects {list [lindex $rect 1] [lindex $rect 3]}]]]
  set area 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}
set free_area [expr {$core_width * ($core_y2 - $core_y1) - [union_area $keepouts]}]
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $free_area}]
if {$unplaced > 0} {
  miss "$unplaced cells are not placed"
}
if {$utilization_max ne ""} {
  if {$utilization > $utilization_max} {
    miss [format "utilization %.1f%% of the free area, ceiling %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_max}]]
  }
} elseif {abs($utilization - $utilization_target) > $utilization_tolerance} {
  miss [format "utilization %.1f%% of the free area, target %.0f%% within %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $utilization_target}] [expr {100 * $utilization_tolerance}]]
}

# KEEP-OUTS
# No standard cell in a halo or a gap between banks, no row there, and no
# flop east of 1,900 um south of the middle band.
set flop_pattern {__s?e?df[a-z]+_\d+$}
set in_halo 0
set far_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [box_of $inst]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      incr in_halo
      break
    }
  }
  if {[regexp $flop_pattern [$master getName]] && [lindex $box 2] > $far_east && [lindex $box 1] < $south_y2 + $halo} {
    incr far_flops
  }
}
foreach row [$block getRows] {
  foreach keepout $keepouts {
    if {[overlaps [box_of $row] $keepout]} {
      miss "row [$row getName] runs into a macro halo"
      break
    }
  }
}
if {$in_halo > 0} {
  miss "$in_halo standard cells lie in macro halos or bank gaps"
}
if {$far_flops > 0} {
  miss "$far_flops flops lie east of $far_east um in the south"
}

# PINS
proc edge_of {box} {
  global die_x1 die_y1 die_x2 die_y2 edge_tolerance
  lassign $box x1 y1 x2 y2
  if {abs($x1 - $die_x1) <= $edge_tolerance} {
    return west
  }
  if {abs($x2 - $die_x2) <= $edge_tolerance} {
    return east
  }
  if {abs($y1 - $die_y1) <= $edge_tolerance} {
    return south
  }
  if {abs($y2 - $die_y2) <= $edge_tolerance} {
    return north
  }
  return inside
}

lassign [bank_box current 0] -> current_y1
set centre [expr {($die_x1 + $die_x2) / 2}]
set allowed_layers {met1 met2 met3 met4}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $allowed_layers} {
        miss "port $name has a pin on $layer"
      }
      set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
    }
  }
  set edge [edge_of $box]
  lassign $box x1 y1 x2 y2
  if {[string match cur_* $name]} {
    set wanted [expr {$edge eq "west" && $y1 >= $south_y2 && $y2 <= $current_y1}]
    set place "the west edge beside the channel below current bank 0"
  } elseif {[string match prior_* $name] || [string match blend_* $name]} {
    set wanted [expr {$edge eq "south" && abs(($x1 + $x2) / 2 - $centre) <= 400.0}]
    set place "the south edge under the centre"
  } elseif {[string match s_axil_* $name] || $name eq "irq"} {
    set wanted [expr {$edge eq "north"}]
    set place "the north edge"
  } elseif {$name in {clk axil_clk rst_n axil_rst_n test_mode scan_en} || [string match scan_* $name]} {
    set wanted [expr {$edge eq "north" && $x2 <= $die_x1 + 150.0}]
    set place "the west end of the north edge"
  } else {
    set wanted 0
    set place "a planned edge"
  }
  if {!$wanted} {
    miss "port $name is on the $edge edge at ($x1, $y1), not on $place"
  }
}

# ROUTING LAYERS
set setup_text [read [open $flow_setup]]
if {![regexp {set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)} $setup_text -> signal_low signal_high clock_low clock_high]} {
  miss "no set_routing_layers line with -signal and -clock in $flow_setup"
} else {
  foreach layer [list $signal_low $signal_high $clock_low $clock_high] {
    if {$layer ni $allowed_layers} {
      miss "the flow routes signals or clocks on $layer"
    }
  }
}

# SCAN CHAINS
proc clock_port_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {__s?dlclkp_} $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|bufinv|clkdlybuf4s\d+|dlygate4sd\d)_} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The clock of a chain counts inverters too, so an odd count is a miss
proc inverted_on_way {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getMaster] getName]
    if {[regexp {__(clkinv|clkinvlp|inv|bufinv)_} $cell]} {
      incr inversions
    }
    set input [expr {[regexp {dlclkp} $cell] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [expr {$inversions % 2}]
}

# The driver behind a net, through buffers and inverters that repair may have
# added, as {instance-or-port pin inversions}
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set cell [[$inst getMaster] getName]
    if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+$} $cell]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_\d+$} $cell]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list [$inst getName] [[$driver getMTerm] getName] [expr {$inversions % 2}]]
    }
  }
  return [list none none [expr {$inversions % 2}]]
}

proc read_chains {chain_file} {
  set chains [dict create]
  set current ""
  set handle [open $chain_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+) in (\S+) out (\S+)$} $line -> index clock length in out]} {
      set current $index
      dict set chains $index [dict create clock $clock length $length in $in out $out flops {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $current ne ""} {
      dict with chains $current {
        lappend flops $name
      }
    } elseif {[string trim $line] ne ""} {
      stop "unread line in $chain_file: $line"
    }
  }
  close $handle
  return $chains
}
set chains [read_chains $chain_file]

if {[lsort -integer [dict keys $chains]] ne {0 1 2 3 4 5 6 7}} {
  miss "chains.txt has chains [lsort -integer [dict keys $chains]], not 0 to 7"
}
set in_chains [dict create]
dict for {index chain} $chains {
  set want_clock [expr {$index == 0 ? "axil_clk" : "clk"}]
  if {[dict get $chain clock] ne $want_clock} {
    miss "chain $index is listed on [dict get $chain clock], not $want_clock"
  }
  set flops [dict get $chain flops]
  if {[llength $flops] != [dict get $chain length] || [llength $flops] == 0} {
    miss "chain $index lists [llength $flops] flops against a length of [dict get $chain length]"
    continue
  }
  set previous [list port [dict get $chain in] 0]
  foreach name $flops {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
      miss "chain $index names $name, which is no scan flop"
      set previous {}
      continue
    }
    dict set in_chains [$inst getName] $index
    if {[source_of [[$inst findITerm SCD] getNet]] ne $previous} {
      miss "chain $index is broken at $name"
    }
    set port [clock_port_of $inst]
    if {$port ne $want_clock || [inverted_on_way $inst]} {
      miss "chain $index holds $name, clocked from '$port', not the rising $want_clock"
    }
    set previous [list [$inst getName] Q 0]
  }
  set out_net [[$block findBTerm [dict get $chain out]] getNet]
  if {$out_net eq "NULL" || [source_of $out_net] ne $previous} {
    miss "chain $index does not end on [dict get $chain out]"
  }
  set last [$block findInst [string map {[ \\[ ] \\]} [lindex $flops end]]]
  set last_input [[$last findITerm D] getNet]
  foreach iterm [expr {$last_input eq "NULL" ? {} : [$last_input getITerms]}] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} {
      miss "chain $index ends on [$last getName], a flop that samples a constant"
    }
  }
}
set outside 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $in_chains [$inst getName]]} {
    incr outside
  }
}
if {$outside > 0} {
  miss "$outside scan flops belong to no chain"
}
# A revision made by ECO keeps the reference's chains: each chain, less the
# flops that the reference has in no chain, is the reference's chain in the
# same order, and the balance is judged on those lengths. The added flops
# join the chain nearest to them, so they are counted, not balanced.
set reference_chain_file [setting REFERENCE_CHAINS ""]
set added_flops [dict create]
if {$reference_chain_file ne ""} {
  if {![file exists $reference_chain_file]} {
    stop "no reference chain list $reference_chain_file"
  }
  set reference_chains [read_chains $reference_chain_file]
  set reference_flops [dict create]
  dict for {index chain} $reference_chains {
    foreach name [dict get $chain flops] {
      dict set reference_flops $name $index
    }
  }
  dict for {index chain} $chains {
    if {![dict exists $reference_chains $index]} {
      miss "chain $index is not in the reference"
      continue
    }
    set kept {}
    set added 0
    foreach name [dict get $chain flops] {
      if {[dict exists $reference_flops $name]} {
        lappend kept $name
      } else {
        incr added
      }
    }
    if {$kept ne [dict get $reference_chains $index flops]} {
      miss "chain $index does not keep the reference's flops in their order"
    }
    foreach key {clock in out} {
      if {[dict get $chain $key] ne [dict get $reference_chains $index $key]} {
        miss "chain $index has $key [dict get $chain $key], the reference [dict get $reference_chains $index $key]"
      }
    }
    dict set added_flops $index $added
  }
  puts "reference     flops added to chains [join [lmap index [lsort -integer [dict keys $added_flops]] \
    {dict get $added_flops $index}] { }], compared with $reference_chain_file"
}
set core_lengths [lmap index {1 2 3 4 5 6 7} {
  expr {[dict exists $chains $index] ? [dict get $chains $index length] -
    ([dict exists $added_flops $index] ? [dict get $added_flops $index] : 0) : 0}
}]
if {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  miss "the clk chains are not balanced: $core_lengths"
}

# SPARES
# A revision with spare cells gives its island list as SPARE_ISLANDS. The
# islands are taken from the database by their cells' names
# (spare_<island>_<cell>), and the list is only compared with them.
set island_file [setting SPARE_ISLANDS ""]
set spare_report {}
if {$island_file ne ""} {
  if {![file exists $island_file]} {
    stop "no island list $island_file"
  }
  set island_cells {
    sdfxtp_1 2 nand2_2 1 nor2_2 2 and2_2 2 or2_2 1 nor2b_2 1 and2b_2 1 inv_2 2 mux2_2 1 xor2_2 1
    a21oi_2 1 o21ai_2 1 a22o_2 1 buf_4 2 dlygate4sd3_1 1 diode_2 2 conb_1 1
  }
  set spare_flop sdfxtp_1
  set spare_tie conb_1
  set control_spacing 100.0
  set other_spacing 150.0
  set spare_share_min 2.0                     ;# percent of the placed cells
  set spare_share_max 3.5
  set centre_tolerance 0.5                    ;# um between the list and the database

  # Registers of these modules are control registers, except the data
  # registers named beside them, which count with the rest.
  set control_modules {
    u_axil_regs {}
    u_axil_reset {}
    u_sequencer {}
    u_vector_median {entry ring_vx ring_vy}
    u_warp_blend {across_new across_prev difference current_1 current_2 rwr_data stage_t}
    u_prior_strip {buffer_data bank* cmd_data in_data ord_rdata fifo_data kern_data p0_capture p0_wdata p1_capture}
    u_cur_strip {buffer_data bank* cmd_data in_data ord_rdata fifo_data kern_data p0_capture p0_wdata p1_capture}
  }

  # Island list
  set listed [dict create]
  set handle [open $island_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^island (\d+) (-?[\d.]+) (-?[\d.]+) (\S+) (\S+)$} $line -> index x y spacing clock]} {
      if {[dict exists $listed $index]} {
        stop "island $index is listed twice in $island_file"
      }
      if {$spacing ni {100 150} || $clock ni {clk axil_clk}} {
        miss "island $index is listed with spacing $spacing and clock $clock"
      }
      dict set listed $index [list $x $y $spacing $clock]
    } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      stop "unread line in $island_file: $line"
    }
  }
  close $handle
  if {[dict size $listed] == 0} {
    stop "no island in $island_file"
  }

  # Islands in the database
  set islands [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_(\d{2,})_(\d{2})$} $name -> index]} {
      dict lappend islands $index $inst
    } elseif {[string match spare_* $name]} {
      miss "instance $name is named as a spare but not as spare_<island>_<cell>"
    }
  }
  if {[dict size $islands] == 0} {
    stop "the database holds no spare cells"
  }
  dict for {index -} $listed {
    if {![dict exists $islands $index]} {
      miss "island $index of $island_file has no cells in the database"
    }
  }

  # Each island's cells, ties, outputs and dont_touch, and its centre, the
  # middle of its cells' bounding box
  set centres [dict create]
  set spare_flops {}
  set spare_count 0
  set spare_area 0.0
  set widest_island 0.0
  dict for {index insts} $islands {
    set counts [dict create]
    set x1 1e9
    set y1 1e9
    set x2 -1e9
    set y2 -1e9
    set tie_net "NULL"
    foreach inst $insts {
      set master [$inst getMaster]
      dict incr counts [regsub {^sky130_fd_sc_hd__} [$master getName] {}]
      incr spare_count
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      if {![$inst isPlaced]} {
        miss "spare [$inst getName] is not placed"
        continue
      }
      lassign [box_of $inst] cx1 cy1 cx2 cy2
      set x1 [expr {min($x1, $cx1)}]
      set y1 [expr {min($y1, $cy1)}]
      set x2 [expr {max($x2, $cx2)}]
      set y2 [expr {max($y2, $cy2)}]
      if {[$master getName] eq "sky130_fd_sc_hd__$spare_tie"} {
        set tie_net [[$inst findITerm LO] getNet]
      }
    }
    set expected [dict create {*}$island_cells]
    foreach cell [lsort -unique [concat [dict keys $expected] [dict keys $counts]]] {
      set have [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
      set want [expr {[dict exists $expected $cell] ? [dict get $expected $cell] : 0}]
      if {$have != $want} {
        miss "island $index holds $have $cell, not $want"
      }
    }
    if {$x2 < $x1} {
      continue
    }
    dict set centres $index [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    set widest_island [expr {max($widest_island, $x2 - $x1, $y2 - $y1)}]

    if {$tie_net eq "NULL" || [$tie_net getName] ne "spare_${index}_tie"} {
      miss "island $index has no tie net spare_${index}_tie on its tie cell's LO"
      set tie_net "NULL"
    } else {
      foreach iterm [$tie_net getITerms] {
        set other [$iterm getInst]
        if {[lsearch -exact $insts $other] >= 0} {
          continue
        }
        if {[$iterm isOutputSignal] || ![string match *diode* [[$other getMaster] getName]]} {
          miss "tie net spare_${index}_tie reaches [$other getName], which is no spare of island $index"
        }
      }
      if {[llength [$tie_net getBTerms]] > 0} {
        miss "tie net spare_${index}_tie reaches a port"
      }
    }
    foreach inst $insts {
      set cell [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
      if {$cell eq $spare_flop} {
        lappend spare_flops [list $index $inst]
        if {[$inst isDoNotTouch]} {
          miss "spare flop [$inst getName] is dont_touch"
        }
        if {$tie_net ne "NULL" && [[$inst findITerm D] getNet] ne $tie_net} {
          miss "spare flop [$inst getName] has D off the tie net"
        }
        if {[source_of [[$inst findITerm SCE] getNet]] ne {port scan_en 0}} {
          miss "spare flop [$inst getName] has SCE off scan_en"
        }
        continue
      }
      if {![$inst isDoNotTouch]} {
        miss "spare [$inst getName] ($cell) is not dont_touch"
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$tie_net ne "NULL" && $net ne $tie_net} {
            miss "spare [$inst getName] has input [[$iterm getMTerm] getName] off the tie net"
          }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL" && $net ne $tie_net} {
          if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
            miss "spare [$inst getName] drives [$net getName] from [[$iterm getMTerm] getName]"
          }
        }
      }
    }
  }

  # The list against the database
  dict for {index centre} $centres {
    lassign $centre x y
    if {![dict exists $listed $index]} {
      miss [format "island %s at (%.1f, %.1f) is not in %s" $index $x $y $island_file]
      continue
    }
    lassign [dict get $listed $index] list_x list_y
    set apart [expr {hypot($x - $list_x, $y - $list_y)}]
    if {$apart > $centre_tolerance} {
      miss [format "island %s stands at (%.2f, %.2f), the list puts it at (%.2f, %.2f), %.1f um apart" \
        $index $x $y $list_x $list_y $apart]
    }
  }

  # REGISTERS
  # A register is every flop that is no spare. Each is measured from the
  # centre of its cell to the centre of its nearest island.
  proc register_class {name} {
    global control_modules
    set name [string map {\\ {}} $name]
    if {![regexp {^([A-Za-z0-9_]+)\.([A-Za-z0-9_]+)} $name -> module register]} {
      return other
    }
    if {![dict exists $control_modules $module]} {
      return other
    }
    foreach pattern [dict get $control_modules $module] {
      if {[string match $pattern $register]} {
        return other
      }
    }
    return control
  }

  set worst [dict create control {-1 "" ""} other {-1 "" ""}]
  set beyond [dict create control 0 other 0]
  set class_count [dict create control 0 other 0]
  set registers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL" ||
        [$inst findITerm GCLK] ne "NULL" || [string match spare_* [$inst getName]]} {
      continue
    }
    lassign [box_of $inst] rx1 ry1 rx2 ry2
    set x [expr {($rx1 + $rx2) / 2}]
    set y [expr {($ry1 + $ry2) / 2}]
    set class [register_class [$inst getName]]
    set limit [expr {$class eq "control" ? $control_spacing : $other_spacing}]
    set nearest 1e9
    set nearest_island ""
    dict for {index centre} $centres {
      lassign $centre ix iy
      set distance [expr {hypot($x - $ix, $y - $iy)}]
      if {$distance < $nearest} {
        set nearest $distance
        set nearest_island $index
      }
    }
    lappend registers [list $inst $x $y [clock_port_of $inst]]
    dict incr class_count $class
    if {$nearest > $limit} {
      dict incr beyond $class
    }
    if {$nearest > [lindex [dict get $worst $class] 0]} {
      dict set worst $class [list $nearest [string map {\\ {}} [$inst getName]] $nearest_island]
    }
  }
  foreach class {control other} {
    lassign [dict get $worst $class] distance name index
    set limit [expr {$class eq "control" ? $control_spacing : $other_spacing}]
    if {[dict get $beyond $class] > 0} {
      miss [format "%d %s registers lie farther than %.0f um from every island, the farthest %s at %.1f um from island %s" \
        [dict get $beyond $class] $class $limit $name $distance $index]
    }
    lappend spare_report [format "spacing       %d %s registers, farthest %.1f um from island %s (%s), limit %.0f um" \
      [dict get $class_count $class] $class $distance $index $name $limit]
  }

  # REGIONS
  # The standard-cell regions that the macros leave, named as in the
  # floorplan, with their islands and registers. The spacing rule above
  # judges them.
  lassign [bank_box current 0] current_west_x1 current_y1 current_west_x2 current_y2
  lassign [bank_box current 1] current_east_x1
  set row_west [lindex [bank_box prior 0] 0]
  set row_east [lindex [bank_box prior 6] 2]
  proc region_of {x y} {
    global south_y1 south_y2 north_y1 north_y2 current_y1 current_y2 current_west_x2 current_east_x1 row_west row_east
    if {$y < $south_y1} {
      return "south channel"
    }
    if {$y > $north_y2} {
      return "north channel"
    }
    if {$y <= $south_y2 || $y >= $north_y1} {
      set row [expr {$y <= $south_y2 ? "south row" : "north row"}]
      if {$x < $row_west} {
        return "$row, west end"
      }
      if {$x > $row_east} {
        return "$row, east end"
      }
      return "$row, between banks"
    }
    if {$y < $current_y1} {
      return "middle band, below the current banks"
    }
    if {$y > $current_y2} {
      return "middle band, above the current banks"
    }
    if {$x > $current_west_x2 && $x < $current_east_x1} {
      return "centre of the middle band"
    }
    return "middle band, beside a current bank"
  }
  set regions {
    "north channel" "north row, west end" "north row, east end" "middle band, above the current banks"
    "centre of the middle band" "middle band, below the current banks" "south row, west end"
    "south row, east end" "south channel"
  }
  set region_islands [dict create]
  set region_registers [dict create]
  dict for {index centre} $centres {
    set region [region_of {*}$centre]
    dict incr region_islands $region
    if {$region ni $regions} {
      lappend regions $region
    }
  }
  foreach entry $registers {
    set region [region_of [lindex $entry 1] [lindex $entry 2]]
    dict incr region_registers $region
    if {$region ni $regions} {
      lappend regions $region
    }
  }
  foreach region $regions {
    set island_count [expr {[dict exists $region_islands $region] ? [dict get $region_islands $region] : 0}]
    set register_count [expr {[dict exists $region_registers $region] ? [dict get $region_registers $region] : 0}]
    lappend spare_report [format "region        %-38s %3d islands %5d registers" $region $island_count $register_count]
  }

  # SPARE FLOPS
  # Clocked from an ungated leaf of their island's clock, which is axil_clk
  # beside the register file and clk elsewhere. The island must serve a
  # register of that clock, one within its spacing.
  proc clock_walk {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gated 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] $gated]
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set cell [[$driver getMaster] getName]
      if {[regexp {__s?dlclkp_} $cell]} {
        set gated 1
        set net [[$driver findITerm CLK] getNet]
      } elseif {[regexp {__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|bufinv|clkdlybuf4s\d+|dlygate4sd\d)_} $cell]} {
        set net [[$driver findITerm A] getNet]
      } else {
        break
      }
    }
    return [list "" $gated]
  }
  set island_clocks [dict create]
  dict for {index centre} $centres {
    lassign $centre ix iy
    set reach [expr {[dict exists $listed $index] ? [lindex [dict get $listed $index] 2] : $other_spacing}]
    set clocks {}
    foreach entry $registers {
      lassign $entry inst x y clock
      if {$clock ni $clocks && hypot($x - $ix, $y - $iy) <= $reach} {
        lappend clocks $clock
      }
    }
    dict set island_clocks $index [list $reach $clocks]
  }

  # The loads behind a net, through buffers and inverters that repair may
  # have added, as instance and pin names or port names
  proc loads_behind {net depth} {
    set loads {}
    foreach bterm [$net getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {$depth < 16 && [regexp {__(buf|bufbuf|clkbuf|inv|clkinv|bufinv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]] &&
          $output ne "NULL" && [$output getNet] ne "NULL"} {
        set loads [concat $loads [loads_behind [$output getNet] [expr {$depth + 1}]]]
      } else {
        lappend loads [list [$inst getName] [[$iterm getMTerm] getName]]
      }
    }
    return $loads
  }
  set flops_on_chain [dict create]
  set flops_by_clock [dict create clk 0 axil_clk 0]
  foreach entry $spare_flops {
    lassign $entry index inst
    set name [$inst getName]
    lassign [clock_walk $inst] port gated
    set listed_clock [expr {[dict exists $listed $index] ? [lindex [dict get $listed $index] 3] : ""}]
    lassign [expr {[dict exists $island_clocks $index] ? [dict get $island_clocks $index] : [list $other_spacing {}]}] \
      reach clocks
    if {$gated} {
      miss "spare flop $name is clocked through a clock gate"
    }
    if {$port ne $listed_clock} {
      miss "spare flop $name is clocked from '$port', the list gives '$listed_clock'"
    }
    if {$port ni $clocks} {
      miss [format "spare flop %s is clocked from '%s', but island %s serves no register of it within %.0f um" \
        $name $port $index $reach]
    }
    if {[dict exists $flops_by_clock $port]} {
      dict incr flops_by_clock $port
    }
    # Q feeds the chain alone, or an antenna diode that the router added
    set q_net [[$inst findITerm Q] getNet]
    foreach load [expr {$q_net eq "NULL" ? {} : [loads_behind $q_net 0]}] {
      lassign $load load_name pin
      if {$load_name ne "port" && $pin ni {SCD DIODE}} {
        miss "spare flop $name drives $load_name $pin"
      }
    }
    if {![dict exists $in_chains $name]} {
      continue
    }
    dict incr flops_on_chain [dict get $in_chains $name]
  }
  dict for {index chain} $chains {
    set last [lindex [dict get $chain flops] end]
    if {[string match spare_* $last]} {
      miss "chain $index ends on spare flop $last"
    }
  }
  lappend spare_report "spare flops   [llength $spare_flops], on chains [join [lmap index [lsort -integer [dict keys $chains]] \
    {expr {[dict exists $flops_on_chain $index] ? [dict get $flops_on_chain $index] : 0}}] { }],\
    clk [dict get $flops_by_clock clk], axil_clk [dict get $flops_by_clock axil_clk]"

  # SHARE
  # Of the placed standard cells, taps, fill and decap aside
  set placed_cells 0
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {__(tapvpwrvgnd|fill|decap)_} $cell]} {
      continue
    }
    incr placed_cells
  }
  set share [expr {100.0 * $spare_count / $placed_cells}]
  if {$share < $spare_share_min || $share > $spare_share_max} {
    miss [format "spares are %.2f%% of the placed cells, outside %.1f to %.1f%%" $share $spare_share_min $spare_share_max]
  }
  set list_counts [dict create 100 0 150 0]
  dict for {index entry} $listed {
    dict incr list_counts [lindex $entry 2]
  }
  set spare_report [concat [list \
    [format "islands       %d in the database, %d in %s (%d at 100 um, %d at 150 um), widest %.1f um" \
      [dict size $islands] [dict size $listed] $island_file [dict get $list_counts 100] [dict get $list_counts 150] \
      $widest_island] \
    [format "spares        %d cells, %.2f%% of %d placed cells, %.4f mm2, %.1f points of utilization" $spare_count \
      $share $placed_cells [expr {$spare_area / 1e6}] [expr {100 * $spare_area / $free_area}]]] $spare_report]
}

# CLOCK GATES
# With CHECK_GATES=1 every clock gate is listed with its place and the
# registers behind its GCLK. A gate takes its test enable from scan_en, so
# that it stands open in shift, and drives no other gate, since the tree
# stage builds no nested gates. Every register behind a gate is a scan flop
# on scan_en in a chain of the list.
set gate_check [setting CHECK_GATES 0]
set gate_report {}
if {$gate_check ni {0 1}} {
  stop "CHECK_GATES is $gate_check, expected 0 or 1"
}
if {$gate_check} {
  # The loads behind a clock net, through clock buffers and inverters, as
  # {registers gate-pins others}. Antenna diodes are left out.
  proc clock_loads {net depth} {
    set registers {}
    set gate_pins {}
    set others {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      set output [$inst findITerm X]
      if {$output eq "NULL"} {
        set output [$inst findITerm Y]
      }
      if {[regexp {dlclkp} $cell]} {
        lappend gate_pins [list $inst $pin]
      } elseif {[regexp {__diode_} $cell]} {
        continue
      } elseif {[$master isBlock] || ([$master isSequential] && $pin eq "CLK")} {
        lappend registers $inst
      } elseif {$depth < 64 && $output ne "NULL" && [$output getNet] ne "NULL" &&
          [regexp {__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|bufinv|clkdlybuf4s\d+|dlygate4sd\d)_} $cell]} {
        lassign [clock_loads [$output getNet] [expr {$depth + 1}]] more_registers more_gate_pins more_others
        lappend registers {*}$more_registers
        lappend gate_pins {*}$more_gate_pins
        lappend others {*}$more_others
      } else {
        lappend others "[string map {\\ {}} [$inst getName]]/$pin ($cell)"
      }
    }
    return [list $registers $gate_pins $others]
  }

  proc centre_of {inst} {
    lassign [box_of $inst] x1 y1 x2 y2
    return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  }

  set gates {}
  foreach inst [$block getInsts] {
    if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
      lappend gates [list [string map {\\ {}} [$inst getName]] $inst]
    }
  }
  if {[llength $gates] == 0} {
    miss "CHECK_GATES is set, but the database holds no clock gate"
  }
  set gate_masters [dict create]
  set gated_registers [dict create]
  set gate_lines {}
  foreach entry [lsort -dictionary -index 0 $gates] {
    lassign $entry name gate
    set cell [regsub {^sky130_fd_sc_hd__} [[$gate getMaster] getName] {}]
    dict incr gate_masters $cell
    lassign [centre_of $gate] x y
    set port [clock_port_of $gate]
    if {$port eq ""} {
      miss "clock gate $name is clocked from no clock port"
    }
    set enable_source [source_of [[$gate findITerm SCE] getNet]]
    if {$enable_source ne {port scan_en 0}} {
      lassign $enable_source source_name source_pin inverted
      miss "clock gate $name takes SCE from [string map {\\ {}} $source_name] $source_pin[expr {$inverted ? " inverted" : ""}], not from scan_en"
    }

    set output_net [[$gate findITerm GCLK] getNet]
    if {$output_net eq "NULL"} {
      miss "clock gate $name drives no net from GCLK"
      set output_net ""
    }
    lassign [expr {$output_net eq "" ? {{} {} {}} : [clock_loads $output_net 0]}] registers gate_pins others
    foreach gate_pin $gate_pins {
      lassign $gate_pin other pin
      miss "clock gate $name drives clock gate [string map {\\ {}} [$other getName]] at $pin from GCLK"
    }
    foreach other $others {
      miss "clock gate $name drives $other from GCLK, which is no register, clock buffer or gate"
    }
    if {[llength $registers] == 0} {
      miss "clock gate $name drives no register"
    }
    foreach register $registers {
      set register_name [string map {\\ {}} [$register getName]]
      dict set gated_registers [$register getName] $name
      set scan_enable [$register findITerm SCE]
      if {[$register findITerm SCD] eq "NULL" || $scan_enable eq "NULL" ||
          [source_of [$scan_enable getNet]] ne {port scan_en 0}} {
        miss "register $register_name behind clock gate $name is no scan flop on scan_en"
      } elseif {![dict exists $in_chains [$register getName]]} {
        miss "register $register_name behind clock gate $name lies in no chain of $chain_file"
      }
    }
    lappend gate_lines [format "gate          %-36s %-10s at (%7.2f, %7.2f) from %-8s %4d registers" $name $cell $x $y \
      [expr {$port eq "" ? "none" : $port}] [llength $registers]]
  }

  # Registers by the tree stage's three zones by y: north from the north
  # bank row's lower edge plus the halo, south up to the south bank row's
  # upper edge less the halo, and the middle band between
  set north_edge [expr {$north_y1 + $halo}]
  set south_edge [expr {$south_y2 - $halo}]
  set zone_counts [dict create north {0 0} middle {0 0} south {0 0}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL" ||
        [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set y [lindex [centre_of $inst] 1]
    set zone [expr {$y >= $north_edge ? "north" : ($y <= $south_edge ? "south" : "middle")}]
    lassign [dict get $zone_counts $zone] gated ungated
    if {[dict exists $gated_registers [$inst getName]]} {
      incr gated
    } else {
      incr ungated
    }
    dict set zone_counts $zone [list $gated $ungated]
  }
  lappend gate_report "gates         [llength $gates] clock gates ([join [lmap {cell count} $gate_masters {list $cell $count}] {, }]),\
    [dict size $gated_registers] registers behind them"
  lappend gate_report {*}$gate_lines
  lappend gate_report [format "gated zones   by y as in the tree stage: north from %.2f um, south up to %.2f um, the middle band between" \
    $north_edge $south_edge]
  set total_gated 0
  set total_ungated 0
  foreach zone {north middle south} {
    lassign [dict get $zone_counts $zone] gated ungated
    lappend gate_report [format "gated zone    %-8s %5d registers, %5d gated, %5d ungated" $zone [expr {$gated + $ungated}] \
      $gated $ungated]
    incr total_gated $gated
    incr total_ungated $ungated
  }
  lappend gate_report [format "gated zone    %-8s %5d registers, %5d gated, %5d ungated" all \
    [expr {$total_gated + $total_ungated}] $total_gated $total_ungated]
}

# REPORT
puts [format "outline       %.2f x %.2f um die (%.3f:1), core %.2f x %.2f um" $die_width $die_height $aspect \
  $core_width [expr {$core_y2 - $core_y1}]]
puts [format "free area     %.4f mm2, cells %.4f mm2, utilization %.1f%%" [expr {$free_area / 1e6}] \
  [expr {$cell_area / 1e6}] [expr {100 * $utilization}]]
puts [format "channels      south %.2f um, north %.2f um, largest bank gap %.2f um" \
  [expr {$south_y1 - $core_y1}] [expr {$core_y2 - $north_y2}] $largest_gap]
puts "chains        [join [lmap index [lsort -integer [dict keys $chains]] {dict get $chains $index length}] { }]"
foreach line $spare_report {
  puts $line
}
foreach line $gate_report {
  puts $line
}
if {[llength $misses] > 0} {
  foreach message $misses {
    puts stderr "check_floorplan: FAIL: $message"
  }
  exit 1
}
puts "check_floorplan: PASS"
exit 0
