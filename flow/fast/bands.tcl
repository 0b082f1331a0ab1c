set db [ord::get_db]
set block [ord::get_db_block]

# CAPTURE REGISTERS
# A register whose data input comes straight from one bank's read pins is held to a band beside those pins, since
# the read has half a cycle. The bands are inclusive regions: their members stay inside, and other logic may
# share them.
set halo 15.0
set band_height [expr {4 * 2.72}]
set band_density 0.35

proc driver_of {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Macro read pins within a few gates ahead of a pin
proc macro_sources {iterm depth} {
  set driver [driver_of [$iterm getNet]]
  if {$driver eq ""} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isBlock]} {
    return [list $driver]
  }
  if {$depth == 0 || [$inst findITerm CLK] ne "NULL"} {
    return {}
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal]} {
      lappend found {*}[macro_sources $input [expr {$depth - 1}]]
    }
  }
  return [lsort -unique $found]
}

proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"}]
}

# Registers by the banks and ports that feed them
set groups [dict create]
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set sources [macro_sources [$inst findITerm D] 3]
  if {$sources eq ""} {
    continue
  }
  set direct [expr {[llength $sources] == 1 && [[[$inst findITerm D] getNet] getName] eq [[[lindex $sources 0] getNet] getName]}]
  set banks [lsort -unique [lmap pin $sources {[$pin getInst] getName}]]
  set port [lsort -unique [lmap pin $sources {regsub {\[\d+\]$} [[$pin getMTerm] getName] ""}]]
  if {[llength $banks] == 1 && !$direct} {
    continue
  }
  dict lappend groups [list $banks $port] [list $inst $sources]
}

proc pins_box {pins} {
  set x1 ""
  foreach pin $pins {
    set box [$pin getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

set bands {}
proc keepouts {} {
  global block halo bands
  set boxes $bands
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
        [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
    }
  }
  return $boxes
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# A band of the given width and height, centred on x and placed as near to y as the macro halos allow, moving
# away from the pins' macro
proc clear_band {x y width height step} {
  global block
  set core [$block getCoreArea]
  set x1 [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
  for {set tries 0} {$tries < 400} {incr tries} {
    set y1 [expr {max([$core yMin], min([$core yMax] - $height, $y))}]
    set box [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]
    set clear 1
    foreach keepout [keepouts] {
      if {[overlaps $box $keepout]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $box
    }
    set y [expr {$y + $step}]
  }
  error "no free band near ($x, $y)"
}

# A band covers whole rows and sites, so that its capacity is what its size says.
proc new_band {name box registers} {
  global block bands
  lassign $box x1 y1 x2 y2
  set core [$block getCoreArea]
  set row [dbu 2.72]
  set site [dbu 0.46]
  set y1 [expr {[$core yMin] + int(floor(($y1 - [$core yMin]) / double($row))) * $row}]
  set y2 [expr {[$core yMin] + int(ceil(($y2 - [$core yMin]) / double($row))) * $row}]
  set x1 [expr {[$core xMin] + int(floor(($x1 - [$core xMin]) / double($site))) * $site}]
  set x2 [expr {[$core xMin] + int(ceil(($x2 - [$core xMin]) / double($site))) * $site}]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  foreach register $registers {
    $region addInst $register
  }
  lappend bands [list $x1 $y1 $x2 $y2]

  # A soft blockage over a channel leaves the band out, so that the band keeps its rows for the placer.
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
    if {![$blockage isSoft] || ![overlaps [list $x1 $y1 $x2 $y2] [list $bx1 $by1 $bx2 $by2]]} {
      continue
    }
    odb::dbBlockage_destroy $blockage
    foreach piece [list [list $bx1 $by1 $x1 $by2] [list $x2 $by1 $bx2 $by2]] {
      lassign $piece px1 py1 px2 py2
      if {$px2 > $px1} {
        [odb::dbBlockage_create $block $px1 $py1 $px2 $py2] setSoft
      }
    }
  }
  return [list $x1 $y1 $x2 $y2]
}

# Repair can size a register up, so a band is at least three times as wide as its widest register.
proc least_width {registers} {
  set widest 0
  foreach register $registers {
    set widest [expr {max($widest, [[$register getMaster] getWidth])}]
  }
  return [expr {3 * $widest}]
}

proc register_area {registers} {
  global db
  set area 0
  foreach register $registers {
    set master [$register getMaster]
    set scan_name [scan_master_name [$master getName]]
    set scan [expr {$scan_name eq "" ? $master : [$db findMaster $scan_name]}]
    set area [expr {$area + [$scan getWidth] * [$scan getHeight]}]
  }
  return $area
}

set report [open $build_dir/capture_regions.rpt w]
set region_index 0
foreach key [lsort [dict keys $groups]] {
  lassign $key banks port
  set entries [dict get $groups $key]
  set registers [lmap entry $entries {lindex $entry 0}]
  set pins [lsort -unique [concat {*}[lmap entry $entries {lindex $entry 1}]]]
  lassign [pins_box $pins] px1 py1 px2 py2

  # The band lies on the side of the pins away from their macro, as wide as the pins or as the registers need.
  set area [register_area $registers]
  set height [dbu $band_height]
  set width [expr {int(ceil($area / $band_density / $height))}]
  if {[llength $banks] == 1} {
    set width [expr {max($px2 - $px1, $width)}]
  }
  set macro_box [[[lindex $pins 0] getInst] getBBox]
  set centre_x [expr {($px1 + $px2) / 2}]
  # The band lies outside the macro edge that holds the pins, in the channel that the pins face. A register that
  # selects among the four banks of a row gets no band. At the centre of the south row's read pins its band
  # crowded the south channel, which overflowed global routing at the gap mouths, and at the centre of the
  # north row's pins, in the 46 um north channel, it left the farthest banks 0.78 ns short and overflowed there.
  # With a NAND at each bank and a NAND of four at the register, the placer alone met the read.
  set core [$block getCoreArea]
  set upward [expr {$py1 >= ([$macro_box yMin] + [$macro_box yMax]) / 2}]
  if {[llength $banks] > 1} {
    puts $report [format "no band     %3d registers  %-8s %s" [llength $registers] $port \
      [join [lmap bank $banks {string map {\\ {}} $bank}] " "]]
    continue
  }
  if {$upward} {
    set step [dbu 2.72]
    set start [expr {[$macro_box yMax] + [dbu $halo]}]
  } else {
    set step [expr {-[dbu 2.72]}]
    set start [expr {[$macro_box yMin] - [dbu $halo] - $height}]
  }
  lassign [clear_band $centre_x $start $width $height $step] x1 y1 x2 y2

  lassign [new_band "capture_$region_index" [list $x1 $y1 $x2 $y2] $registers] x1 y1 x2 y2
  puts $report [format "capture_%d  %3d registers  %-8s %s  band (%.1f %.1f) (%.1f %.1f)" $region_index \
    [llength $registers] $port [join [lmap bank $banks {string map {\\ {}} $bank}] " "] \
    [um $x1] [um $y1] [um $x2] [um $y2]]
  incr region_index
}
if {$region_index == 0} {
  error "no capture registers found"
}

# PORT REGISTERS
# A register that drives an output port, directly or through one buffer or inverter, is held to a band along
# the die edge beside its port's pins. The stream budgets outside the block are fixed, so the wire from the
# register to the pin would otherwise take the time of a whole bank row crossing. The north edge's ports have
# half of a 20 ns cycle and lie in the narrow north channel, so they get no band.
proc port_register {bterm} {
  set driver [driver_of [$bterm getNet]]
  for {set depth 0} {$depth < 2 && $driver ne ""} {incr depth} {
    set inst [$driver getInst]
    if {[is_register $inst]} {
      return $inst
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set driver [driver_of [[lindex $inputs 0] getNet]]
  }
  return ""
}

set die [$block getDieArea]
set edges [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set register [port_register $bterm]
  if {$register eq ""} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] == [$die yMin]} {
    set edge bottom
  } elseif {[$box yMax] == [$die yMax]} {
    continue
  } elseif {[$box xMin] == [$die xMin]} {
    set edge left
  } else {
    error "port [$bterm getName] is on no edge that has pins"
  }
  # Each stream has its own band, so the ports of one interface go together.
  set prefix [$bterm getName]
  regexp {^([a-z]+_)} [$bterm getName] -> prefix
  dict lappend edges [list $edge $prefix] [list $register $box]
}

set core [$block getCoreArea]
foreach key [lsort [dict keys $edges]] {
  lassign $key edge prefix
  set entries [dict get $edges $key]
  set registers [lsort -unique [lmap entry $entries {lindex $entry 0}]]
  set area [register_area $registers]
  set pins {}
  lassign [list "" "" "" ""] px1 py1 px2 py2
  foreach entry $entries {
    set box [lindex $entry 1]
    set px1 [expr {$px1 eq "" ? [$box xMin] : min($px1, [$box xMin])}]
    set py1 [expr {$py1 eq "" ? [$box yMin] : min($py1, [$box yMin])}]
    set px2 [expr {$px2 eq "" ? [$box xMax] : max($px2, [$box xMax])}]
    set py2 [expr {$py2 eq "" ? [$box yMax] : max($py2, [$box yMax])}]
  }
  set row [dbu 2.72]
  if {$edge eq "left"} {
    set span [expr {max($py2 - $py1, 4 * $row)}]
    set depth [expr {max([dbu 10.0], [least_width $registers], int(ceil($area / $band_density / $span)))}]
    set middle [expr {($py1 + $py2) / 2}]
    set box [list [$core xMin] [expr {$middle - $span / 2}] [expr {[$core xMin] + $depth}] [expr {$middle + $span / 2}]]
  } else {
    # Three times the pins' span, so that the registers' inputs spread before they meet the pins
    set span [expr {max(3 * ($px2 - $px1), [dbu 20.0], [least_width $registers])}]
    set depth [expr {max(4 * $row, int(ceil($area / $band_density / $span / $row)) * $row)}]
    set middle [expr {($px1 + $px2) / 2}]
    if {$edge eq "bottom"} {
      set box [list [expr {$middle - $span / 2}] [$core yMin] [expr {$middle + $span / 2}] [expr {[$core yMin] + $depth}]]
    } else {
      set box [list [expr {$middle - $span / 2}] [expr {[$core yMax] - $depth}] [expr {$middle + $span / 2}] [$core yMax]]
    }
  }
  # A band that meets a halo or another band slides along its edge, nearest place first.
  set placed ""
  for {set try 0} {$try < 200 && $placed eq ""} {incr try} {
    set offset [expr {($try % 2 ? -1 : 1) * (($try + 1) / 2) * $row}]
    lassign $box x1 y1 x2 y2
    if {$edge eq "left"} {
      set candidate [list $x1 [expr {$y1 + $offset}] $x2 [expr {$y2 + $offset}]]
    } else {
      set candidate [list [expr {$x1 + $offset}] $y1 [expr {$x2 + $offset}] $y2]
    }
    set clear 1
    foreach keepout [keepouts] {
      if {[overlaps $candidate $keepout]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set placed $candidate
    }
  }
  if {$placed eq ""} {
    error "no free band for the $prefix* registers along the $edge edge"
  }
  set box $placed
  lassign [new_band "ports_$region_index" $box $registers] x1 y1 x2 y2
  puts $report [format "ports_%d    %3d registers  %-8s %s edge  band (%.1f %.1f) (%.1f %.1f)" $region_index \
    [llength $registers] "${prefix}*" $edge [um $x1] [um $y1] [um $x2] [um $y2]]
  incr region_index
}
close $report
puts [exec cat $build_dir/capture_regions.rpt]
