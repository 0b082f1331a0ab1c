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

# TIE CELLS
# A tie cell serves only loads within tie_reach of it, and a farther load gets a tie cell of its own beside it.
# Synthesis gave the two reset synchronizers one tie cell with a load in the south-east, and repair strung that
# constant across the die, where sign-off read 0.74 ns of slew that the flow's timer, seeing no transition on a
# constant, read at 0.29 ns (run LP24). Spare cells keep their ties.
set tie_reach 100.0
set tie_copies 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1" || [$inst isDoNotTouch]} {
    continue
  }
  lassign [centre_of $inst] tie_x tie_y
  foreach output {HI LO} {
    set net [[$inst findITerm $output] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    foreach iterm [sink_pins $net] {
      lassign [sink_centre $iterm] x y
      if {abs($x - $tie_x) + abs($y - $tie_y) <= $tie_reach || [[$iterm getInst] isDoNotTouch]} {
        continue
      }
      set copy [new_cell sky130_fd_sc_hd__conb_1 "tie_copy_$tie_copies" {*}[placeable_near $x $y]]
      set copy_net [odb::dbNet_create $block "tie_copy_net_$tie_copies"]
      [$copy findITerm $output] connect $copy_net
      $iterm disconnect
      $iterm connect $copy_net
      incr tie_copies
    }
  }
}
puts "cts: $tie_copies loads got a tie cell of their own"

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

# GATE TAPS
# The gate copies near each plain tap are fed by gate taps of up to gate_tap_copies copies, which hang on the ribs
# like plain taps. A gate tap drives no tree, and it is padded like any tap, by the mean arrival at its gated
# registers. Gate taps that shared their plain tap's input loaded its rib stage unseen by the rib tree (run LP19).
# Gate taps of eight copies on clkbuf_8 took 1.9 mW in 91 cells (run LP8), so each drives up to 12 copies, about
# 0.1 pF. On clkbuf_4, routed gate tap nets reached 0.5 ns of slew in the channels, and clkbuf_8 put in by the ECO
# stage took their registers 0.15 ns ahead of the padding, to 0.618 ns of skew (run LP22), so they are clkbuf_8.
set gate_tap_cell sky130_fd_sc_hd__clkbuf_8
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
set gate_tap_nets {}
set farthest_tap 0.0
dict for {tap_name copy_names} $copies_by_tap {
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
    dict lappend feeds [nearest_trunk $x $y] [list [$gate_tap findITerm A] $x $y]
    set gate_tap_net [odb::dbNet_create $block "clock_gate_tap_net_$gate_taps"]
    [$gate_tap findITerm X] connect $gate_tap_net
    $gate_tap_net setSigType CLOCK
    lappend gate_tap_nets [$gate_tap_net getName]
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

# RIBS
# Taps hang on ribs from their trunk stage. Rib stages stand one trunk step
# apart along each tap's route, and taps whose routes run together share
# them: a route takes an existing stage when its point one step further lies
# within rib_share of it. Separate ribs for each tap ran up to 29 wires side
# by side along the middle band and put the farthest taps behind two branch
# stages at the trunk (run LP16).
set branch_fanout 10
set rib_share 100.0
set rib_count 0
set node_count 0

proc new_rib {x y input_net} {
  global rib_count
  set net [new_stage "clock_rib_$rib_count" $x $y $input_net]
  incr rib_count
  return $net
}

proc new_node {point} {
  global node_count node_point node_children node_taps
  incr node_count
  set node_point($node_count) $point
  set node_children($node_count) {}
  set node_taps($node_count) {}
  return $node_count
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# The ways from a point to a tap: one within a zone, one by each crossing
# between zones
proc route_paths {x1 y1 x2 y2} {
  global crossings
  if {[zone_of $y1] eq [zone_of $y2]} {
    return [list [route_path $x1 $y1 $x2 $y2]]
  }
  return [lmap crossing $crossings {
    list [list $x1 $y1] [list $crossing $y1] [list $crossing $y2] [list $x2 $y2]
  }]
}

# The stage that a route takes after a node, if one stands there
proc next_node {node target} {
  global node_point node_children rib_share
  foreach child $node_children($node) {
    if {[distance $node_point($child) $target] <= $rib_share} {
      return $child
    }
  }
  return ""
}

# Taps in the trunk stage's zone are placed first, far ones first, so that
# they lay the shared stages. A tap across a crossing then takes the way that
# shares most stages among those up to a tenth longer than its shortest.
set route_slack 1.1
proc rib_tree {point entries} {
  global trunk_step route_slack node_children node_taps
  set root [new_node $point]
  set ordered [lsort -real -decreasing -index 0 [lmap entry $entries {
    list [path_length [route_path {*}$point {*}[lrange $entry 1 2]]] $entry
  }]]
  set local {}
  set across {}
  foreach pair $ordered {
    if {[zone_of [lindex $pair 1 2]] eq [zone_of [lindex $point 1]]} {
      lappend local $pair
    } else {
      lappend across $pair
    }
  }
  foreach pair [concat $local $across] {
    lassign $pair shortest entry
    lassign $entry iterm x y
    set best ""
    foreach path [route_paths {*}$point $x $y] {
      set length [path_length $path]
      if {$length > $route_slack * $shortest} {
        continue
      }
      set stages [expr {int(ceil($length / $trunk_step)) - 1}]
      set shared 0
      set node $root
      for {set stage 1} {$stage <= $stages} {incr stage} {
        set node [next_node $node [point_at $path [expr {$stage * $trunk_step}]]]
        if {$node eq ""} {
          break
        }
        incr shared
      }
      if {$best eq "" || $shared > $best_shared || ($shared == $best_shared && $length < $best_length)} {
        set best $path
        set best_shared $shared
        set best_length $length
      }
    }
    set stages [expr {int(ceil($best_length / $trunk_step)) - 1}]
    set node $root
    for {set stage 1} {$stage <= $stages} {incr stage} {
      set target [point_at $best [expr {$stage * $trunk_step}]]
      set next [next_node $node $target]
      if {$next eq ""} {
        set next [new_node $target]
        lappend node_children($node) $next
      }
      set node $next
    }
    lappend node_taps($node) $entry
  }
  return $root
}

# What a stage drives: its next stages and its taps, each with its place
proc node_items {node} {
  global node_point node_children node_taps
  set items {}
  foreach child $node_children($node) {
    lappend items [list [node_depth $child] stage $child {*}$node_point($child)]
  }
  foreach entry $node_taps($node) {
    lassign $entry iterm x y
    lappend items [list 0 tap $iterm $x $y]
  }
  return $items
}

# The stages from a node's input to its farthest tap, as the items would be
# distributed
proc node_depth {node} {
  global node_point node_depths stage_wire branch_fanout
  if {![info exists node_depths($node)]} {
    set node_depths($node) [expr {[distribute "" $node_point($node) [node_items $node] $stage_wire $branch_fanout] + 1}]
  }
  return $node_depths($node)
}

# A stage's input loads its driver like 100 um of wire, a tap's like 15 um
proc item_wire {point item} {
  lassign $item rank kind object x y
  if {$kind eq "tap"} {
    return [expr {[path_length [route_path {*}$point $x $y]] + 15.0}]
  }
  return [expr {[distance $point [list $x $y]] + 100.0}]
}

proc attach {net item} {
  global node_point stage_wire branch_fanout
  lassign $item rank kind object
  if {$kind eq "tap"} {
    $object connect $net
    return
  }
  if {$kind eq "trunk"} {
    [[[ord::get_db_block] findInst clock_trunk_${object}_a] findITerm A] connect $net
    return
  }
  set point [placeable_near {*}$node_point($object)]
  distribute [new_rib {*}$point $net] $point [node_items $object] $stage_wire $branch_fanout
}

# Items split into groups of about equal size, each halved across its wider side
proc split_items {items count} {
  set groups [list $items]
  while {[llength $groups] < $count} {
    set groups [lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups]
    set largest [lindex $groups 0]
    if {[llength $largest] < 2} {
      break
    }
    set xs [lmap item $largest {lindex $item 3}]
    set ys [lmap item $largest {lindex $item 4}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 3 : 4}]
    set sorted [lsort -real -index $axis $largest]
    set half [expr {[llength $sorted] / 2}]
    set groups [lreplace $groups 0 0 [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  return $groups
}

# A second large inverter on a stage's input drives half of its items. It
# doubles the stage's wire at the cost of one inverter, where a branch stage
# would add a stage's delay.
set twin_count 0
proc twin_output {net} {
  global trunk_cell trunk_cells trunk_nets twin_count
  incr twin_count
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set name [string range [$driver getName] 0 end-2]
  lassign [$driver getLocation] x y
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_cell] "${name}_c"]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$driver findITerm A] getNet]
  set output_net [odb::dbNet_create $block "${name}_net_c"]
  [$twin findITerm Y] connect $output_net
  $output_net setSigType CLOCK
  lappend trunk_cells $twin
  lappend trunk_nets [$output_net getName]
  return $output_net
}

# No stage drives more than 2 trunk steps of wire in all, since three long
# branches on one stage broke the slew limit on extracted wires, and shared
# stages with 2.5 steps reached 0.48 ns at ss (run LP19). Where a
# stage's items exceed that or branch_fanout, the items with most stages
# beyond them stay on the stage, and the rest go in groups of neighbours to
# branch stages. A branch stage stands at its group's centre, or as far
# towards it as the stage's wire allows, so that the group's wires are short.
set stage_wire [expr {2.0 * $trunk_step}]
proc distribute {net point items wire_budget fanout {twin 1}} {
  global branch_fanout stage_wire
  set total 0.0
  set depth 0
  foreach item $items {
    set total [expr {$total + [item_wire $point $item]}]
    set depth [expr {max($depth, [lindex $item 0])}]
  }
  if {[llength $items] == 1 || ([llength $items] <= $fanout && $total <= $wire_budget)} {
    if {$net ne ""} {
      foreach item $items {
        attach $net $item
      }
    }
    return $depth
  }
  if {$twin} {
    lassign [split_items $items 2] first second
    set twin_net ""
    if {$net ne ""} {
      set twin_net [twin_output $net]
    }
    return [expr {max([distribute $net $point $first $wire_budget $fanout 0],
                      [distribute $twin_net $point $second $wire_budget $fanout 0])}]
  }
  set ranked [lsort -real -decreasing -index 0 [lmap item $items {list [item_wire $point $item] $item}]]
  set ranked [lmap pair $ranked {lindex $pair 1}]
  set ranked [lsort -integer -decreasing -index 0 $ranked]
  set direct {}
  set rest {}
  set used 0.0
  set depth 0
  foreach item $ranked {
    set wire [item_wire $point $item]
    if {[llength $rest] == 0 && [lindex $item 0] > 0 && [llength $direct] + 2 <= $fanout &&
        $used + $wire <= $wire_budget} {
      lappend direct $item
      set used [expr {$used + $wire}]
      set depth [expr {max($depth, [lindex $item 0])}]
    } else {
      lappend rest $item
    }
  }
  if {$net ne ""} {
    foreach item $direct {
      attach $net $item
    }
  }
  set count [expr {min($fanout - [llength $direct], int(ceil([llength $rest] / double($branch_fanout))))}]
  # A stage whose taps alone exceed its wire splits them, or it would only pass them on
  if {[llength $direct] == 0} {
    set count [expr {max(2, $count)}]
  }
  set groups [split_items $rest [expr {max(1, $count)}]]
  set centres {}
  set reach 0.0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 3}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 4}]] / [llength $group]}]
    lappend centres [list $x $y]
    set reach [expr {$reach + [distance $point [list $x $y]]}]
  }
  set share [expr {$reach > 0 ? max(0.0, min(1.0, ($wire_budget - $used) / $reach)) : 0.0}]
  foreach group $groups centre $centres {
    lassign $point x0 y0
    lassign $centre x1 y1
    set branch [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    set branch_net ""
    if {$net ne ""} {
      set branch [placeable_near {*}$branch]
      set branch_net [new_rib {*}$branch $net]
    }
    if {[llength $group] == 1} {
      if {$net ne ""} {
        attach $branch_net [lindex $group 0]
      }
      set depth [expr {max($depth, [lindex $group 0 0] + 1)}]
    } else {
      set depth [expr {max($depth, [distribute $branch_net $branch $group $stage_wire $branch_fanout] + 1)}]
    }
  }
  return $depth
}

# The next trunk stage is one more item of a trunk stage, ranked like a rib
# stage by the stages beyond it
set last_used [tcl::mathfunc::max {*}[dict keys $feeds]]
for {set trunk_index $last_used} {$trunk_index >= 0} {incr trunk_index -1} {
  set trunk_point [lindex $trunk_points $trunk_index]
  set tap_inputs {}
  if {[dict exists $feeds $trunk_index]} {
    set tap_inputs [dict get $feeds $trunk_index]
  }
  set items [node_items [rib_tree $trunk_point $tap_inputs]]
  if {$trunk_index < $last_used} {
    set next [expr {$trunk_index + 1}]
    [[$block findInst clock_trunk_${next}_a] findITerm A] disconnect
    lappend items [list [expr {$trunk_depth + 1}] trunk $next {*}[lindex $trunk_points $next]]
  }
  set trunk_depth [distribute "" $trunk_point $items $stage_wire $branch_fanout]
  distribute [lindex $trunk_outputs $trunk_index] $trunk_point $items $stage_wire $branch_fanout
}

# UNUSED TRUNK END
# A stage past the last one that feeds a tap would drive nothing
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
# The pads stand at the tree's root. At the port, the last pad drove the 480 um to the root at 0.83 ns of slew, and
# the ECO stage's larger pad took the tree 0.68 ns ahead of the core tree (run LP19).
set axil_root [centre_of [[lindex [sink_pins [$block findNet $axil_net]] 0] getInst]]
set axil_pads 0
while {[mean_latency $axil_sinks] < [mean_latency $core_sinks] && $axil_pads < 40} {
  insert_buffer -buffer_cell $pad_cell -net $axil_net \
    -buffer_name clock_pad_axil -net_name clock_pad_net_axil -location $axil_root
  incr axil_pads
}
puts "cts: axil_clk root padded with $axil_pads buffers"
detailed_placement
check_placement -verbose

# POST-TREE REPAIR
# The trunk, rib and gate tap nets are kept from repair from here on. Their
# long wires read slow on global routes, and repair would buffer them with
# signal buffers, which adds over a nanosecond to the branches behind them.
# A buffer on a gate tap net set the latest sink, 0.46 ns later (run LP19).
foreach net_name [concat $trunk_nets $gate_tap_nets] {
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
puts $report "twin outputs     $twin_count"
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
