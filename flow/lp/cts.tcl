source [file join [file dirname [info script]] .. setup.tcl]
open_stage 4_place

# PORT BUFFERS
# Placement repair left two inputs of this netlist (cur_tlast and rst_n) wired to logic beside their buffers. Each
# input that meets a cell other than a buffer or a diode gets a buffer of its own ahead of all its loads.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in {clk axil_clk}} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![regexp {__(buf|clkbuf|diode)_} [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set label [string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
      -buffer_name "${label}_port_buffer" -net_name "${label}_port_net"
    puts "cts: input [$bterm getName] gets a port buffer"
  }
}
detailed_placement

set block [ord::get_db_block]
set trunk_cell sky130_fd_sc_hd__clkinv_16
set trunk_input_cell sky130_fd_sc_hd__clkinv_8          ;# light load on the stage before
set tap_cell sky130_fd_sc_hd__clkbuf_4               ;# drives the root cells of its tree alone
set root_cell sky130_fd_sc_hd__clkbuf_16
set pad_cell sky130_fd_sc_hd__clkbuf_2
set cluster_span 350.0                        ;# widest sink cluster behind one tap
set trunk_step 900.0                          ;# longest wire between two stages
set far_east 1880.0                           ;# the trunk ends short of the flop-free corner
set halo 15.0

# FLOORPLAN QUERIES
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set bank_boxes [dict create]
foreach inst [macros_of $prior_master] {
  dict set bank_boxes [bank_index $inst] [box_of $inst]
}
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $core_box core_x1 core_y1 core_x2 core_y2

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

# TRUNK ROUTE
# The clock enters at the north-west corner and the farthest sinks lie at
# the south-east, so the trunk takes a shortest way between them: down the
# west end of the north row, diagonally across the middle band, through the
# centre gap of the south row and east along the south channel.
set clock_pin [[$block findBTerm clk] getBBox]
set start_x [um [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
lassign [dict get $bank_boxes 1] west_bank_x1 north_y1
lassign [dict get $bank_boxes 0] -> -> -> south_y2
lassign [dict get $bank_boxes 2] -> south_y1 centre_x1
lassign [dict get $bank_boxes 4] centre_x2
set west_x [expr {($core_x1 + $west_bank_x1 - $halo) / 2}]
set north_y [expr {$core_y2 - 6.0}]
set band_top [expr {$north_y1 - $halo - 6.0}]
set band_bottom [expr {$south_y2 + $halo + 6.0}]
set centre_x [expr {($centre_x1 + $centre_x2) / 2}]
set channel_y [expr {($core_y1 + $south_y1 - $halo) / 2}]
set crossings [list $west_x [expr {($core_x2 + [lindex [dict get $bank_boxes 7] 2] + $halo) / 2}]]
foreach left {0 2 4} {
  lappend crossings [expr {([lindex [dict get $bank_boxes $left] 2] + [lindex [dict get $bank_boxes [expr {$left + 2}]] 0]) / 2}]
}
set waypoints [list \
  [list $start_x $north_y] [list $west_x $north_y] [list $west_x $band_top] \
  [list $centre_x $band_bottom] [list $centre_x $channel_y] [list $far_east $channel_y]]

# The trunk's delay is almost all in its stages, so they stand as far apart
# as slew allows, at equal steps along the route, each moved along it to the
# nearest place with rows. The port drives the first step itself.
proc point_at {path distance} {
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length || $to eq [lindex $path end]} {
      set share [expr {$length > 0 ? min(1.0, $distance / $length) : 0.0}]
      return [list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]]
    }
    set distance [expr {$distance - $length}]
  }
}

proc path_length {path} {
  set length 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  return $length
}

# The place with rows nearest to a point along a path, searched in steps of
# 10 um either way
proc placeable_along {path distance} {
  set length [path_length $path]
  for {set shift 0} {$shift < 200} {incr shift} {
    set offset [expr {($shift % 2 ? 1 : -1) * 10.0 * (($shift + 1) / 2)}]
    set candidate [expr {min($length, max(0.0, $distance + $offset))}]
    lassign [point_at $path $candidate] x y
    if {[placeable $x $y]} {
      return [list $x $y]
    }
  }
  error "no rows along the clock path near $distance um"
}

set steps [expr {int(ceil([path_length $waypoints] / $trunk_step))}]
set trunk_points {}
for {set step 1} {$step <= $steps} {incr step} {
  lappend trunk_points [placeable_along $waypoints [expr {[path_length $waypoints] * $step / $steps}]]
}

# TRUNK
proc new_cell {cell name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cell] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc centre_of {inst} {
  lassign [box_of $inst] x1 y1 x2 y2
  return [list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
}

proc sink_pins {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set clock_net [[$block findBTerm clk] getNet]
set port_sinks [sink_pins $clock_net]
# Each stage of the trunk and of its ribs is a small inverter driving a large
# one, which is faster than one clock buffer of the same drive at the slow
# corner, keeps the polarity and loads the stage before lightly.
set trunk_nets [list [$clock_net getName]]
set trunk_cells {}
proc new_stage {name x y input_net} {
  global trunk_cell trunk_input_cell trunk_cells trunk_nets
  set block [ord::get_db_block]
  set first [new_cell $trunk_input_cell "${name}_a" $x $y]
  set second [new_cell $trunk_cell "${name}_b" $x $y]
  [$first findITerm A] connect $input_net
  set middle_net [odb::dbNet_create $block "${name}_net_a"]
  [$first findITerm Y] connect $middle_net
  [$second findITerm A] connect $middle_net
  set output_net [odb::dbNet_create $block "${name}_net"]
  [$second findITerm Y] connect $output_net
  $middle_net setSigType CLOCK
  $output_net setSigType CLOCK
  lappend trunk_cells $first $second
  lappend trunk_nets [$middle_net getName] [$output_net getName]
  return $output_net
}

set trunk_outputs {}
set driver_net $clock_net
set index 0
foreach point $trunk_points {
  set driver_net [new_stage "clock_trunk_$index" {*}$point $driver_net]
  lappend trunk_outputs $driver_net
  incr index
}

# CLUSTERS
# Sinks are grouped by zone (north of the north row's lower edge, south of
# the south row's upper edge, or the middle band between) and by squares of
# one cluster span. Each group gets a tap buffer at its centre.
proc zone_of {y} {
  global north_y1 south_y2 halo
  if {$y >= $north_y1 + $halo} {
    return north
  }
  if {$y <= $south_y2 - $halo} {
    return south
  }
  return middle
}

proc cluster_of {x y} {
  global core_x1 core_y1 cluster_span
  set column [expr {int(($x - $core_x1) / $cluster_span)}]
  set row [expr {int(($y - $core_y1) / $cluster_span)}]
  return "[zone_of $y]_${column}_$row"
}

# A wire between zones passes through a gap of a bank row or beside it
proc route_path {x1 y1 x2 y2} {
  global crossings
  if {[zone_of $y1] eq [zone_of $y2]} {
    return [list [list $x1 $y1] [list $x2 $y1] [list $x2 $y2]]
  }
  set best ""
  foreach crossing $crossings {
    set path [list [list $x1 $y1] [list $crossing $y1] [list $crossing $y2] [list $x2 $y2]]
    if {$best eq "" || [path_length $path] < [path_length $best]} {
      set best $path
    }
  }
  return $best
}

# A tap is fed from the trunk stage that reaches it soonest, where each
# stage further from the port counts as one trunk step of wire
proc nearest_trunk {x y} {
  global trunk_points trunk_step
  set best ""
  set best_cost ""
  set index 0
  foreach point $trunk_points {
    set cost [expr {$index * $trunk_step + [path_length [route_path {*}$point $x $y]]}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
    incr index
  }
  return $best
}

# The nearest place with rows, searched outward in steps of 5 um
proc placeable_near {x y} {
  for {set ring 0} {$ring < 80} {incr ring} {
    set reach [expr {5.0 * $ring}]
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

# Macro clock pins count where they are, other sinks at their cell's centre
proc sink_centre {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [centre_of [$iterm getInst]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Ungated sinks on the clock port and gated sinks behind each gate
set groups [dict create]
set gates {}
foreach iterm $port_sinks {
  set inst [$iterm getInst]
  if {[string match *dlclkp* [[$inst getMaster] getName]]} {
    lappend gates $inst
    continue
  }
  dict lappend groups "[cluster_of {*}[sink_centre $iterm]] plain" $iterm
}
# Register-level gates drive their registers as leaf drivers, with no tree below them. Their copies hang on the
# output of the nearest plain tap, beside the tree that the tap drives, since a gate takes about as long as the
# two tree levels below a tap. The unit gates of the SAD array and the warp are taps with trees of their own.
set leaf_gate_limit 48
# A copy drives at most 8 registers within 80 um, about 0.035 pF. Copies of 16 registers within 200 um reached
# 0.057 pF and 0.286 ns of slew at ss, and 0.196 ns at tt against the clock pins' 0.15 ns (run LP6).
set leaf_gate_sinks 8
set leaf_gate_span 80.0
set leaf_gate_names {}
foreach gate $gates {
  set iterms [sink_pins [[$gate findITerm GCLK] getNet]]
  if {[llength $iterms] <= $leaf_gate_limit} {
    lappend leaf_gate_names [$gate getName]
    foreach iterm $iterms {
      dict lappend groups "[zone_of [lindex [sink_centre $iterm] 1]] [$gate getName]" $iterm
    }
    continue
  }
  foreach iterm $iterms {
    dict lappend groups "[cluster_of {*}[sink_centre $iterm]] [$gate getName]" $iterm
  }
}

# Groups of more than cluster_sinks sinks are halved across their longer
# side, so that no tap needs more than two levels of tree below it
set cluster_sinks 100
proc split_group {iterms limit {span ""}} {
  set points [lmap iterm $iterms {concat [sink_centre $iterm] [list $iterm]}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $limit && ($span eq "" || [llength $iterms] == 1 || $width + $height <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$width > $height ? 0 : 1}]
  set sorted [lmap point [lsort -real -index $axis $points] {lindex $point 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_group [lrange $sorted $half end] $limit $span]]
}

set split_groups [dict create]
dict for {key iterms} $groups {
  set part 0
  lassign $key cluster gate_name
  if {$gate_name in $leaf_gate_names} {
    set pieces [split_group $iterms $leaf_gate_sinks $leaf_gate_span]
  } else {
    set pieces [split_group $iterms $cluster_sinks]
  }
  foreach piece $pieces {
    dict set split_groups [list "${cluster}_$part" $gate_name] $piece
    incr part
  }
}
set groups $split_groups

proc group_centre {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [sink_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A gated group gets its own copy of the clock gate, with the same enable
# inputs, so that each copy drives one cluster and is padded as a tap.
set taps [dict create]
set feeds [dict create]
set tap_nets {}
set leaf_copies {}
set index 0
foreach key [lsort [dict keys $groups]] {
  lassign $key cluster gate_name
  set iterms [dict get $groups $key]
  lassign [placeable_near {*}[group_centre $iterms]] x y
  if {$gate_name in $leaf_gate_names} {
    set gate [$block findInst $gate_name]
    set copy [new_cell [[$gate getMaster] getName] "clock_gate_copy_$index" $x $y]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "clock_gate_net_$index"]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lappend leaf_copies [list $copy $x $y [llength $iterms]]
    incr index
    continue
  }
  set trunk_index [nearest_trunk $x $y]
  if {$gate_name eq "plain"} {
    set tap [new_cell $tap_cell "clock_tap_$index" $x $y]
    set input A
    set output X
  } else {
    set gate [$block findInst $gate_name]
    set tap [new_cell [[$gate getMaster] getName] "clock_gate_copy_$index" $x $y]
    foreach pin {GATE SCE} {
      [$tap findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set input CLK
    set output GCLK
  }
  dict lappend feeds $trunk_index [list [$tap findITerm $input] $x $y]
  set tap_net [odb::dbNet_create $block "clock_tap_net_$index"]
  [$tap findITerm $output] connect $tap_net
  set pins {}
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $tap_net
    lappend pins [pin_name $iterm]
  }
  dict set taps $index [list $tap $input $pins]
  lappend tap_nets [$tap_net getName]
  incr index
}
foreach gate $gates {
  odb::dbInst_destroy $gate
}
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# RIBS
# Taps hang on ribs from their trunk stage. At the trunk, a small tree of
# rib stages with a fanout of at most branch_fanout keeps the load on the
# trunk light. A tap further than one trunk step away gets rib stages along
# its way, one trunk step apart.
set branch_fanout 5
set rib_count 0

proc new_rib {x y input_net} {
  global rib_count
  set net [new_stage "clock_rib_$rib_count" $x $y $input_net]
  incr rib_count
  return $net
}

proc connect_tap {net point entry} {
  global trunk_step
  lassign $entry length iterm x y
  set path [route_path {*}$point $x $y]
  set repeats [expr {int(floor($length / $trunk_step))}]
  for {set repeat 1} {$repeat <= $repeats} {incr repeat} {
    set net [new_rib {*}[placeable_along $path [expr {$length * $repeat / ($repeats + 1)}]] $net]
  }
  $iterm connect $net
}

# The wire that a stage drives up to the next stages or taps
proc first_wire {entries} {
  global trunk_step
  set total 0.0
  foreach entry $entries {
    set length [lindex $entry 0]
    set total [expr {$total + $length / (floor($length / $trunk_step) + 1)}]
  }
  return $total
}

# No stage drives more than 2.5 trunk steps of wire in all, since three long
# branches on one stage broke the slew limit on extracted wires.
set stage_wire [expr {2.5 * $trunk_step}]
proc spread_taps {net point entries} {
  global branch_fanout stage_wire
  if {[llength $entries] == 1 ||
      ([llength $entries] <= $branch_fanout && [first_wire $entries] <= $stage_wire)} {
    foreach entry $entries {
      connect_tap $net $point $entry
    }
    return
  }
  set groups [expr {[llength $entries] > $branch_fanout ? $branch_fanout : 2}]
  set size [expr {int(ceil([llength $entries] / double($groups)))}]
  for {set first 0} {$first < [llength $entries]} {incr first $size} {
    spread_taps [new_rib {*}$point $net] $point [lrange $entries $first [expr {$first + $size - 1}]]
  }
}

dict for {trunk_index tap_inputs} $feeds {
  set trunk_point [lindex $trunk_points $trunk_index]
  set by_distance [lsort -real -index 0 [lmap entry $tap_inputs {
    lassign $entry iterm x y
    list [path_length [route_path {*}$trunk_point $x $y]] $iterm $x $y
  }]]
  spread_taps [lindex $trunk_outputs $trunk_index] $trunk_point $by_distance
}

# UNUSED TRUNK END
# A stage past the last one that feeds a tap would drive nothing
set last_used [tcl::mathfunc::max {*}[dict keys $feeds]]
for {set index [expr {[llength $trunk_points] - 1}]} {$index > $last_used} {incr index -1} {
  foreach suffix {a b} {
    set inst [$block findInst clock_trunk_${index}_$suffix]
    set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $inst]
    odb::dbInst_destroy $inst
  }
  foreach net_name [list clock_trunk_${index}_net_a clock_trunk_${index}_net] {
    set trunk_nets [lsearch -all -inline -not -exact $trunk_nets $net_name]
    odb::dbNet_destroy [$block findNet $net_name]
  }
  puts "cts: trunk stage $index feeds no tap and is removed"
}

# The trunk and its ribs run on met3 and met4 at twice the width and spacing.
# They are marked as clock nets, since the router keeps only clock nets to
# the clock layers.
create_ndr -name clock_trunk -width {met3 *2 met4 *2} -spacing {met3 *2 met4 *2}
foreach net_name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net_name
}
foreach cell $trunk_cells {
  set_dont_touch [get_cells [$cell getName]]
}
detailed_placement

# TREES
set axil_net [[[$block findBTerm axil_clk] getNet] getName]
# Clock pins may see 0.15 ns at tt, about 0.22 ns at ss. Leaves of 30 registers on clkbuf_8 reached 0.173 ns at tt
# (run LP7), so the tree builder aims its leaves at 4/5 of 0.25 ns at ss.
set leaf_slew 0.25
# The leaves below the taps are clkbuf_8. The spare revision's tree builder chose clkbuf_16 for nearly every
# leaf, and its 414 leaves took 11 mW. Roots of clkbuf_8, or clusters wider than the default, added a level of
# buffers and later taps, and so more padding (run LP3).
clock_tree_synthesis -clk_nets [concat $tap_nets [list $axil_net]] -root_buf $root_cell \
  -buf_list {sky130_fd_sc_hd__clkbuf_8} -sink_clustering_size 30 -max_sink_slew $leaf_slew -apply_ndr none \
  -max_skew 0.1
detailed_placement

# GATE TAPS
# The gate copies near each plain tap are fed by gate taps of up to gate_tap_copies copies, which share the plain
# tap's input. A gate tap drives no tree, and it is padded like any tap, by the mean arrival at its gated registers.
# Gate taps of eight copies on clkbuf_8 took 1.9 mW in 91 cells (run LP8), so each drives up to 12 copies on
# clkbuf_4, about 0.1 pF.
set gate_tap_cell sky130_fd_sc_hd__clkbuf_4
set gate_tap_copies 12
set plain_taps {}
dict for {index tap_entry} $taps {
  lassign $tap_entry tap input
  if {$input eq "A"} {
    lappend plain_taps $tap
  }
}
set copies_by_tap [dict create]
foreach entry $leaf_copies {
  lassign $entry copy x y
  set best ""
  set best_length ""
  foreach tap $plain_taps {
    lassign [centre_of $tap] tap_x tap_y
    if {[zone_of $tap_y] ne [zone_of $y]} {
      continue
    }
    set length [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq "" || $length < $best_length} {
      set best $tap
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no plain tap in the zone of [$copy getName]"
  }
  dict lappend copies_by_tap [$best getName] [$copy getName]
}

set gate_taps 0
set farthest_tap 0.0
dict for {tap_name copy_names} $copies_by_tap {
  set tap [$block findInst $tap_name]
  set feed_net [[$tap findITerm A] getNet]
  set copies [lmap name $copy_names {$block findInst $name}]
  set points [lsort -real -index 0 [lmap copy $copies {concat [centre_of $copy] [list $copy]}]]
  set chunks [expr {int(ceil([llength $points] / double($gate_tap_copies)))}]
  set size [expr {int(ceil([llength $points] / double($chunks)))}]
  for {set first 0} {$first < [llength $points]} {incr first $size} {
    set chunk [lrange $points $first [expr {$first + $size - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $chunk {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lassign [placeable_near [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]] x y
    set gate_tap [new_cell $gate_tap_cell "clock_gate_tap_$gate_taps" $x $y]
    [$gate_tap findITerm A] connect $feed_net
    set gate_tap_net [odb::dbNet_create $block "clock_gate_tap_net_$gate_taps"]
    [$gate_tap findITerm X] connect $gate_tap_net
    set pins {}
    foreach point $chunk {
      set copy [lindex $point 2]
      [$copy findITerm CLK] connect $gate_tap_net
      foreach iterm [sink_pins [[$copy findITerm GCLK] getNet]] {
        lappend pins [pin_name $iterm]
      }
      set farthest_tap [expr {max($farthest_tap, abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y))}]
    }
    dict set taps "gate_$gate_taps" [list $gate_tap A $pins]
    incr gate_taps
  }
}
detailed_placement
estimate_parasitics -placement
puts "cts: [llength $leaf_copies] leaf gate copies of [llength $leaf_gate_names] gates on $gate_taps gate taps, farthest [format %.1f $farthest_tap] um from their gate tap"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PADDING
# Taps near the corner are early by the trunk delay still ahead of them.
# Each is padded with buffers ahead of its input until its mean insertion
# delay meets that of the latest tap.
proc mean_latency {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# The insertion may put a pad far from its tap, where its small drive on a
# long wire costs more delay than planned, so each new pad is moved to the tap.
proc add_pads {tap input count label} {
  global pad_cell
  lassign [centre_of $tap] x y
  set tap_input [$tap findITerm $input]
  for {set pad 0} {$pad < $count} {incr pad} {
    insert_buffer -buffer_cell $pad_cell -load_pins [get_pins [$tap getName]/$input] \
      -buffer_name "clock_pad_$label" -net_name "clock_pad_net_$label" -location [list $x $y]
    foreach iterm [[$tap_input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setLocation [dbu $x] [dbu $y]
      }
    }
  }
}

set pad_delay 0.2
# Taps are padded to within this of the latest tap. Routed ribs read up to
# 0.35 ns slower than their estimate, and a padded tap then set the latest
# sink, so the pads stop short.
set pad_allowance 0.15
set target ""
set padding [open $build_dir/cts_padding.rpt w]
for {set round 0} {$round < 4} {incr round} {
  set latencies [dict create]
  dict for {index tap_entry} $taps {
    dict set latencies $index [mean_latency [lindex $tap_entry 2]]
  }
  dict for {index latency} $latencies {
    if {$latency > 1e6 || $latency < -1e6} {
      error "tap $index has no clock arrival: $latency ([lindex [dict get $taps $index] 2 0])"
    }
  }
  if {$target eq ""} {
    set target [expr {[tcl::mathfunc::max {*}[dict values $latencies]] - $pad_allowance}]
  }
  set added 0
  dict for {index tap_entry} $taps {
    lassign $tap_entry tap input pins
    set count [expr {int(floor(($target - [dict get $latencies $index]) / $pad_delay))}]
    puts $padding [format "round %d %-20s at (%4.0f, %4.0f) %5d sinks %6.3f ns, %d pads" $round [$tap getName] \
      {*}[centre_of $tap] [llength $pins] [dict get $latencies $index] $count]
    if {$count > 0} {
      add_pads $tap $input $count "${index}_$round"
      incr added $count
    }
  }
  puts "cts: padding round $round, target [format %.3f $target] ns, $added pads"
  if {$added == 0} {
    break
  }
  set pad_delay 0.16
  detailed_placement
  estimate_parasitics -placement
}
close $padding

# The AXI4-Lite tree is delayed at its root until its mean arrival reaches the core tree's. Stopping half a pad
# short left the latest core sink 0.611 ns after the latest AXI4-Lite one at ss (run LP4).
set core_sinks [concat {*}[lmap tap_entry [dict values $taps] {lindex $tap_entry 2}]]
set axil_sinks [lmap pin [all_registers -clock axil_clk -clock_pins] {get_full_name $pin}]
set axil_pads 0
while {[mean_latency $axil_sinks] < [mean_latency $core_sinks] && $axil_pads < 40} {
  insert_buffer -buffer_cell $pad_cell -net $axil_net \
    -buffer_name clock_pad_axil -net_name clock_pad_net_axil
  incr axil_pads
}
puts "cts: axil_clk root padded with $axil_pads buffers"
detailed_placement
check_placement -verbose

# POST-TREE REPAIR
# The trunk and rib nets are kept from repair from here on. Their long wires
# read slow on global routes, and repair would buffer them with signal
# buffers, which adds over a nanosecond to the branches behind them.
foreach net_name $trunk_nets {
  set_dont_touch [get_nets $net_name]
}

# Every cell of both trees is kept as padded too. Timing repair otherwise
# moves pads and buffers away from their taps, which lengthens the insertion
# delay that the padding has just balanced.
proc clock_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![regexp {__(clkbuf|clkinv|buf|inv|sdlclkp|dlclkp)_} $master]} {
      continue
    }
    if {[regexp {dlclkp} $master] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend cells {*}[clock_cells [$output getNet]]
      }
    }
  }
  return $cells
}

set tree_places [dict create]
foreach port {clk axil_clk} {
  foreach inst [clock_cells [[$block findBTerm $port] getNet]] {
    $inst setDoNotTouch 1
    dict set tree_places $inst [$inst getLocation]
  }
}
puts "cts: [dict size $tree_places] clock tree cells kept from repair"

# Port budgets count from the tree's mean arrival, so both modes are read
# again now that it is built. Hold repair keeps a margin for the difference
# between these estimates and extracted wires.
set ::clock_tree_built 1
load_modes
estimate_parasitics -placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# BANK INPUTS
# Repair can join the data inputs of two banks on one net, which the placement stage had split, and the finish
# stage's diodes then left a bank pin over the antenna rule after three rounds (run LP9). Each such pin gets its own
# buffer at the pin. Split after repair, these buffers took setup to +0.03 ns (run LP11), so the split comes first
# and repair times it, and a second pass takes the nets that repair joins again.
proc split_bank_inputs {label} {
  set block [ord::get_db_block]
  set buffered 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set macro_inputs {}
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
        lappend macro_inputs $iterm
      }
    }
    if {[llength [lsort -unique [lmap iterm $macro_inputs {[$iterm getInst] getName}]]] < 2} {
      continue
    }
    foreach iterm $macro_inputs {
      lassign [$iterm getAvgXY] found x y
      insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 \
        -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
        -location [list [um $x] [um $y]] -buffer_name macro_input_buffer -net_name macro_input_net
      incr buffered
    }
  }
  puts "cts: $buffered bank input pins on nets of several banks got a buffer $label"
}
split_bank_inputs "before repair"

# REPAIR
# Setup is repaired to a margin that covers the loss seen from this stage to global routing (0.9 ns in run LP11).
set setup_margin 1.0
set hold_margin 0.1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Long single wires from repair's repeaters read up to twice their estimated slew on sign-off's extraction (0.588 ns
# against 0.29 ns at the far end of a 0.27 pF scan enable wire, run LP6), so no wire runs over 700 um.
repair_design_with_free_controls -max_wire_length 700
split_bank_inputs "after repair"
if {[sta::worst_slack -corner slow -max] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}

# Setup repair also moves cells off sagging supply rails, tree cells among
# them, so these go back to where the padding left them.
set moved 0
dict for {inst place} $tree_places {
  if {[$inst getLocation] ne $place} {
    $inst setLocation {*}$place
    incr moved
  }
}
puts "cts: $moved clock tree cells put back after repair"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# GATE ENABLES
# The gate copies leave the tree's keep list, so that the later stages can buffer their enables, which run from
# one driver to every copy of a gate. Their clock nets stay kept instead.
foreach inst [$block getInsts] {
  if {[string match clock_gate_copy_* [$inst getName]]} {
    $inst setDoNotTouch 0
    set_dont_touch [get_nets [[[$inst findITerm GCLK] getNet] getName]]
  }
}

# WIRE RULES
# As in the spare revision, the trunk and ribs go without the wide rule, which would take them down to met1 and
# met2 beside the north bank row. The pad nets took the rule from the rib nets that they were put on, and lose it
# too, since sign-off's extraction gives a wire of a wide rule the default width's resistance.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

save_stage 5_cts
write_def $build_dir/5_cts.def

set report [open $build_dir/cts.rpt w]
puts $report "trunk stages     [expr {$last_used + 1}]"
puts $report "rib stages       $rib_count"
puts $report "taps             [dict size $taps] ([expr {[llength $gates] - [llength $leaf_gate_names]}] unit gates copied by cluster)"
puts $report "leaf gates       [llength $leaf_gate_names] in [llength $leaf_copies] copies, [join [lsort -integer -unique [lmap entry $leaf_copies {lindex $entry 3}]] {, }] registers a copy"
puts $report [format "gate to tap      %.1f um at most" $farthest_tap]
puts $report [format "core mean        %.3f ns" [mean_latency $core_sinks]]
puts $report [format "axil_clk mean    %.3f ns" [mean_latency $axil_sinks]]
puts $report [format "setup WNS        %.3f ns (slow corner, propagated clocks)" [sta::worst_slack -corner slow -max]]
puts $report [format "setup TNS        %.3f ns" [sta::total_negative_slack -corner slow -max]]
puts $report [format "hold WNS         %.3f ns (fast corner)" [sta::worst_slack -corner fast -min]]
puts $report [format "shift hold WNS   %.3f ns (fast corner)" [sta::worst_slack -corner shift_fast -min]]
close $report
puts [exec cat $build_dir/cts.rpt]
