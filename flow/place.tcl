source [file join [file dirname [info script]] setup.tcl]
open_stage 3_scan

set block [ord::get_db_block]
set place_density 0.60

# BLEND STREAM REGISTERS
# The output stream's control registers that blend_tready steers are held to
# the south channel beside the blend pins. Left free, the placer took its
# credit counter 1,100 um west to the prior strip's ordered reads, and the
# input path through the full centre gap missed setup by 1.5 ns after slew
# repair on routed wires. The counter's own path west has a whole cycle. The
# 64 data registers stay free, since their sources lie north of the south
# bank row and held beside the pins they overflowed the gaps. The layouts
# that hold their port registers in bands of their own (flow/fast/bands.tcl)
# come here with those regions made and are left as they are.
proc steered_by {iterm net depth} {
  if {[$iterm getNet] eq $net} {
    return 1
  }
  set driver ""
  foreach pin [[$iterm getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  if {$driver eq "" || $depth == 0 || [$driver findITerm CLK] ne "NULL"} {
    return 0
  }
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [steered_by $input $net [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

if {[llength [$block getRegions]] == 0} {
  set tready_net [[$block findBTerm blend_tready] getNet]
  set steered {}
  foreach inst [$block getInsts] {
    if {[string match u_out_stream.* [$inst getName]] && ![string match *blend_tdata* [$inst getName]] &&
        [$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL" &&
        [steered_by [$inst findITerm D] $tready_net 8]} {
      lappend steered $inst
    }
  }
  if {[llength $steered] == 0} {
    error "no register of u_out_stream is steered by blend_tready"
  }
  set pins_x {}
  foreach bterm [$block getBTerms] {
    if {[string match blend_* [$bterm getName]]} {
      lappend pins_x [[$bterm getBBox] xMin]
    }
  }
  set south_bottom [lindex [lsort -integer [lmap bank [macros_of $prior_master] {[$bank getBBox] yMin}]] 0]
  set core [$block getCoreArea]
  set region [odb::dbRegion_create $block blend_stream]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {[tcl::mathfunc::min {*}$pins_x] - [dbu 100.0]}] [$core yMin] \
    [expr {[tcl::mathfunc::max {*}$pins_x] + [dbu 100.0]}] [expr {$south_bottom - [dbu 15.0]}]
  foreach inst $steered {
    $region addInst $inst
  }
  puts "place: [llength $steered] output stream control registers steered by blend_tready held beside the blend pins"
}

# GLOBAL PLACEMENT
# A tie cell beside some cells breaks the kit's npc.2 rule, so it keeps one
# site clear on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -routability_driven -density $place_density

# SCAN CHAINS
# The clock of a flop is found by walking back through buffers and clock
# gates to a port.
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
      break
    }
    set cell [[[$driver getInst] getMaster] getName]
    if {[regexp {__(sdlclkp|dlclkp)_} $cell]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {__(clkbuf|buf|clkdlybuf4s\d+|dlygate4sd\d)_} $cell]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  error "no clock port found behind [$inst getName]"
}

proc box_of_inst {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bands of 20 um, taken in turn from one end, each crossed in the opposite
# direction to the band before it.
proc order_bands {flops downward} {
  set band [dbu 20.0]
  set by_band [dict create]
  foreach flop $flops {
    lassign [centre_of $flop] x y
    dict lappend by_band [expr {$y / $band}] [list $x $flop]
  }
  set bands [lsort -integer [dict keys $by_band]]
  if {$downward} {
    set bands [lreverse $bands]
  }
  set order {}
  set eastward 1
  foreach key $bands {
    set row [lsort -integer -index 0 [dict get $by_band $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A chain runs south through the west half of its strip and back north
# through the east half, so that both of its ends lie near the north edge.
proc order_strip {flops} {
  set by_x [lsort -integer -index 0 [lmap flop $flops {list [lindex [centre_of $flop] 0] $flop}]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] {lindex $entry 1}]
  set east [lmap entry [lrange $by_x $half end] {lindex $entry 1}]
  return [concat [order_bands $west 1] [order_bands $east 0]]
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "the netlist has no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The netlist ties each scan output low. The tie and its buffer are removed,
# and a buffer from the last flop of the chain drives the port.
proc drive_scan_out {index last_flop} {
  set block [ord::get_db_block]
  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
      set old_inputs [lmap input [$old_driver getITerms] {$input getNet}]
      $iterm disconnect
      if {![has_connected_output $old_driver]} {
        odb::dbInst_destroy $old_driver
        foreach net $old_inputs {
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            remove_undriven_tie $net
          }
        }
      }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect [output_net $last_flop Q]
  [$buffer findITerm X] connect $out_net
}

proc has_connected_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc remove_undriven_tie {net} {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach tie $ties {
    set cell [[$tie getMaster] getName]
    foreach output [$tie getITerms] {
      if {[$output getNet] eq $net} {
        $output disconnect
      }
    }
    if {[string match sky130_fd_sc_hd__conb_* $cell] && ![has_connected_output $tie]} {
      odb::dbInst_destroy $tie
    }
  }
  odb::dbNet_destroy $net
}

set flops_by_clock [dict create clk {} axil_clk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set port [clock_port_of $inst]
  if {![dict exists $flops_by_clock $port]} {
    error "scan flop [$inst getName] is clocked from $port"
  }
  dict lappend flops_by_clock $port $inst
}

# Chain 0 holds the axil_clk flops. The clk flops are cut into seven strips
# of equal count from west to east, one chain each.
set chains [list [order_strip [dict get $flops_by_clock axil_clk]]]
set core_flops [lsort -integer -index 0 [lmap flop [dict get $flops_by_clock clk] {
  list [lindex [centre_of $flop] 0] $flop
}]]
set core_chains 7
for {set strip 0} {$strip < $core_chains} {incr strip} {
  set first [expr {$strip * [llength $core_flops] / $core_chains}]
  set last [expr {($strip + 1) * [llength $core_flops] / $core_chains - 1}]
  lappend chains [order_strip [lmap entry [lrange $core_flops $first $last] {lindex $entry 1}]]
}

# The chain list names each flop as the netlist does, from scan input to
# scan output
set chain_file [open $build_dir/chains.txt w]
set index 0
foreach chain $chains {
  set clock [expr {$index == 0 ? "axil_clk" : "clk"}]
  puts $chain_file "chain $index clock $clock length [llength $chain] in scan_in\[$index\] out scan_out\[$index\]"
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SCD] connect $previous
    set previous [output_net $flop Q]
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
  drive_scan_out $index [lindex $chain end]
  incr index
}
close $chain_file

# PORT BUFFERS
# Every port that switches meets a buffer first. The test controls are
# constant in both modes, which the port step skips, so they get theirs
# one by one.
buffer_ports -inputs -outputs
foreach name {test_mode scan_en} {
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets -of_objects [get_ports $name]] \
    -buffer_name "${name}_port_buffer" -net_name "${name}_port_net"
}

# PLACEMENT REPAIR
global_placement -incremental -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
repair_design_with_free_controls
detailed_placement
check_placement -verbose

# A revision can add a step of its own to the legal placement, such as spare cells
if {[info exists ::after_placement]} {
  source $::after_placement
}

save_stage 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v

# PICTURE
exec env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$platform_dir VIEWS=$views_dir \
  PICTURE_DEF=$build_dir/4_place.def PICTURE_PNG=[file normalize $build_dir/place.png] \
  openroad -exit -no_init [file join [file dirname [info script]] picture.tcl] >@ stdout 2>@ stderr

# REPORTS
proc fanout_tree {net} {
  set buffers 0
  set depth 0
  set widest 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    if {[regexp {__(buf|bufbuf|clkbuf|inv|bufinv|clkinv)_\d+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [fanout_tree [$output getNet]] below_buffers below_depth below_widest
          set buffers [expr {$buffers + 1 + $below_buffers}]
          set depth [expr {max($depth, $below_depth + 1)}]
          set widest [expr {max($widest, $below_widest)}]
        }
      }
    }
  }
  return [list $buffers $depth [expr {max($widest, $loads)}]]
}

set report [open $build_dir/place.rpt w]
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
lassign [fanout_tree [[$block findBTerm scan_en] getNet]] enable_buffers enable_depth enable_fanout
puts $report [format "standard cells   %.4f mm2 in %d instances" [expr {$cell_area / 1e6}] [llength [$block getInsts]]]
puts $report [format "row area         %.4f mm2" [expr {$row_area / 1e6}]]
puts $report [format "utilization      %.1f%% of the rows" [expr {100.0 * $cell_area / $row_area}]]
puts $report [format "setup WNS        %.3f ns (slow corner, func, ideal clocks)" [sta::worst_slack -corner slow -max]]
puts $report [format "setup TNS        %.3f ns" [sta::total_negative_slack -corner slow -max]]
puts $report [format "hold WNS         %.3f ns (fast corner, func, ideal clocks)" [sta::worst_slack -corner fast -min]]
puts $report "scan_en tree     $enable_buffers buffers, $enable_depth levels, largest fanout $enable_fanout"
puts $report "chains           [join [lmap chain $chains {llength $chain}] { }]"

# CONGESTION
# Routed on the saved placement only to judge it; nothing below is saved.
# Overflow is summed over the gaps between banks, the strip west of current
# bank 0 and the rest.
set congestion_file $build_dir/4_place_congestion.rpt
file delete $congestion_file
global_route -allow_congestion -verbose -congestion_report_file $congestion_file
set regions [dict create]
lassign [box_of_inst [lindex [macros_of $current_master] 0]] west_x1 west_y1 west_x2 west_y2
dict set regions "west of current bank 0" [list 0 $west_y1 $west_x1 $west_y2]
foreach inst [macros_of $prior_master] {
  set index [bank_index $inst]
  if {$index >= 6} {
    continue
  }
  lassign [box_of_inst $inst] x1 y1 x2 y2
  lassign [box_of_inst [lindex [macros_of $prior_master] [expr {$index + 2}]]] next_x1
  dict set regions "gap east of bank $index" [list $x2 $y1 $next_x1 $y2]
}
set overflow [dict create]
set total_overflow 0
if {[file exists $congestion_file]} {
  set text [read [open $congestion_file]]
  foreach {-> capacity usage x1 y1 x2 y2} [regexp -all -inline {capacity:(\d+) usage:(\d+).*?bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    set excess [expr {$usage - $capacity}]
    set total_overflow [expr {$total_overflow + $excess}]
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    dict for {name box} $regions {
      lassign $box rx1 ry1 rx2 ry2
      if {$rx1 <= $x && $x <= $rx2 && $ry1 <= $y && $y <= $ry2} {
        dict incr overflow $name $excess
      }
    }
  }
}
puts $report "route overflow   $total_overflow tracks over the die"
dict for {name box} $regions {
  puts $report [format "  %-24s %d" $name [expr {[dict exists $overflow $name] ? [dict get $overflow $name] : 0}]]
}
close $report
puts [exec cat $build_dir/place.rpt]
