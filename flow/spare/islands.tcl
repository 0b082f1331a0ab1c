# SPARE ISLANDS
# Islands of spare cells are placed where the registers lie in the legal placement, so that a later change in
# the metal layers finds gates near the logic it joins. The islands' places and the cells' sites are worked out
# by scripts/spare_islands.py. The cells are then made here, tied and locked, the placement is legalized around
# them, and their flops are put into the chains.
set block [ord::get_db_block]
set spare_dir $build_dir/spares
file mkdir $spare_dir

set island_masters {
  sdfxtp_1 sdfxtp_1 nand2_2 nor2_2 nor2_2 and2_2 and2_2 or2_2 nor2b_2 and2b_2 inv_2 inv_2 mux2_2 xor2_2
  a21oi_2 o21ai_2 a22o_2 buf_4 buf_4 dlygate4sd3_1 diode_2 diode_2 conb_1
}

# Control registers are served from 100 um, the rest from 150 um
set control_modules {u_axil_regs u_axil_reset u_sequencer u_vector_median u_warp_blend u_prior_strip u_cur_strip}
set data_registers {
  entry ring_vx ring_vy across_new across_prev difference current_1 current_2 rwr_data stage_t buffer_data bank
  cmd_data in_data ord_rdata fifo_data kern_data p0_capture p0_wdata p1_capture
}

proc register_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__(sdlclkp|dlclkp|clkbuf|buf)_} [[$driver getMaster] getName]]} {
      break
    }
    set net [[$driver findITerm [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]] getNet]
  }
  error "no clock port found behind [$inst getName]"
}

proc register_spacing {name} {
  global control_modules data_registers
  set name [string map {\\ {}} $name]
  if {![regexp {^([A-Za-z0-9_]+)\.([A-Za-z0-9_]+)} $name -> module register]} {
    return 150
  }
  if {[lsearch -exact $control_modules $module] < 0 || [lsearch -exact $data_registers $register] >= 0} {
    return 150
  }
  return 100
}

# INPUTS OF THE PLACEMENT SCRIPT
proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set registers [open $spare_dir/registers.txt w]
set fixed [open $spare_dir/fixed.txt w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$inst getPlacementStatus] in {FIXED LOCKED FIRM COVER}} {
    set box [$inst getBBox]
    puts $fixed "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[$master isSequential] && [$inst findITerm CLK] ne "NULL" && [$inst findITerm GCLK] eq "NULL"} {
    lassign [centre_of_box [$inst getBBox]] x y
    puts $registers "[string map {\\ {}} [$inst getName]] $x $y [register_spacing [$inst getName]] [register_clock $inst]"
  }
}
close $registers
close $fixed

set rows [open $spare_dir/rows.txt w]
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $rows "[$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]"
}
close $rows

set masters [open $spare_dir/masters.txt w]
foreach name [lsort -unique $island_masters] {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$name]
  puts $masters "$name [$master getWidth] [$master getHeight]"
}
close $masters

# The median's output registers take the first planned metal change, whose zeroing gates, repeaters and scan
# controls need about 20 two-input gates within reach, more than the cover leaves there, so six islands stand
# within 100 um of them (design review, G2).
exec python3 [file join [file dirname [info script]] .. .. scripts spare_islands.py] \
  --registers $spare_dir/registers.txt --rows $spare_dir/rows.txt --fixed $spare_dir/fixed.txt \
  --masters $spare_dir/masters.txt --cells {*}$island_masters --dbu [[ord::get_db_tech] getDbUnitsPerMicron] \
  --margin 5 --cluster u_vector_median.med_v --cluster-islands 6 --cluster-reach 100 --placements $spare_dir/placements.txt --islands $build_dir/islands.txt >@ stdout 2>@ stderr

# CELLS
# Every input of a spare is tied low by its island's tie cell, and outputs stay open. The flops get their
# region's clock here and their scan connections further down. Combinational spares
# are kept from repair by dont_touch; the flops stay free for the tree builder.
proc port_net_of {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  if {$net eq "NULL"} {
    error "port $name has no net"
  }
  return $net
}

set island_clock [dict create]
set island_file [open $build_dir/islands.txt]
while {[gets $island_file line] >= 0} {
  if {[regexp {^island (\d+) \S+ \S+ \S+ (\S+)} $line -> index clock]} {
    dict set island_clock $index $clock
  }
}
close $island_file

set placements [open $spare_dir/placements.txt]
set spares {}
while {[gets $placements line] >= 0} {
  lassign $line name master_name x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  lappend spares $inst
}
close $placements

set tie_nets [dict create]
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> island
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set net [odb::dbNet_create $block "spare_${island}_tie"]
    [$inst findITerm LO] connect $net
    dict set tie_nets $island $net
  }
}
foreach inst $spares {
  regexp {^spare_(\d+)_} [$inst getName] -> island
  set master_name [[$inst getMaster] getName]
  if {$master_name eq "sky130_fd_sc_hd__conb_1"} {
    $inst setDoNotTouch 1
    continue
  }
  set tie [dict get $tie_nets $island]
  if {[string match *sdfxtp* $master_name]} {
    [$inst findITerm D] connect $tie
    [$inst findITerm CLK] connect [port_net_of [dict get $island_clock $island]]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $tie
    }
  }
  $inst setDoNotTouch 1
}
dict for {island net} $tie_nets {
  $net setDoNotTouch 1
}

# LEGALIZATION
# The spares stand locked on their sites, and the cells that they cover move aside.
detailed_placement
check_placement -verbose

# SCAN CHAINS
# The clk chains are strips from west to east and stay balanced, so the spare flops of clk are handed out to them
# from west to east, as many to each as evens out the lengths. Each spare flop then goes between the two
# neighbours of its chain that it lengthens least, never after the last flop, and takes its scan enable from the
# flop before it.
proc distance {a b} {
  lassign [centre_of $a] ax ay
  lassign [centre_of $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set chain_of [dict create]
set core_spares {}
foreach inst $spares {
  if {![string match *sdfxtp* [[$inst getMaster] getName]]} {
    continue
  }
  regexp {^spare_(\d+)_} [$inst getName] -> island
  if {[dict get $island_clock $island] eq "axil_clk"} {
    dict set chain_of [$inst getName] 0
  } else {
    lappend core_spares [list [lindex [centre_of $inst] 0] [$inst getName] $inst]
  }
}
set core_spares [lsort -index 0 -integer [lsort -index 1 $core_spares]]
set total [llength $core_spares]
for {set index 1} {$index < [llength $chains]} {incr index} {
  incr total [llength [lindex $chains $index]]
}
set core_count [expr {[llength $chains] - 1}]
set next 0
for {set index 1} {$index < [llength $chains]} {incr index} {
  set target [expr {$total / $core_count + ($index <= $total % $core_count ? 1 : 0)}]
  set quota [expr {$target - [llength [lindex $chains $index]]}]
  if {$quota < 0} {
    error "chain $index is longer than its balanced length $target"
  }
  foreach entry [lrange $core_spares $next [expr {$next + $quota - 1}]] {
    dict set chain_of [lindex $entry 1] $index
  }
  incr next $quota
}
if {$next != [llength $core_spares]} {
  error "spare flops left over after the chains were evened out"
}

set spare_flops {}
foreach inst $spares {
  if {[string match *sdfxtp* [[$inst getMaster] getName]]} {
    lappend spare_flops $inst
  }
}
foreach flop $spare_flops {
  set index [dict get $chain_of [$flop getName]]
  set chain [lindex $chains $index]
  set best ""
  for {set position 1} {$position < [llength $chain]} {incr position} {
    set before [lindex $chain [expr {$position - 1}]]
    set after [lindex $chain $position]
    set cost [expr {[distance $flop $before] + [distance $flop $after] - [distance $before $after]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $position]
    }
  }
  set position [lindex $best 1]
  set before [lindex $chain [expr {$position - 1}]]
  set after [lindex $chain $position]
  [$flop findITerm SCD] connect [output_net $before Q]
  [$flop findITerm SCE] connect [[$before findITerm SCE] getNet]
  [$after findITerm SCD] connect [output_net $flop Q]
  lset chains $index [linsert $chain $position $flop]
}

set chain_file [open $build_dir/chains.txt w]
set index 0
foreach chain $chains {
  set clock [expr {$index == 0 ? "axil_clk" : "clk"}]
  puts $chain_file "chain $index clock $clock length [llength $chain] in scan_in\[$index\] out scan_out\[$index\]"
  foreach flop $chain {
    puts $chain_file "  [string map {\\ {}} [$flop getName]]"
  }
  incr index
}
close $chain_file
puts "spares: [llength $spares] cells in [dict size $tie_nets] islands, [llength $spare_flops] flops in the chains"
