source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1

# The base revision's routed database is read from its own build folder, and
# everything is written to this stage's folder.
set eco_dir $build_dir
set base_dir $::env(ECO_BASE_BUILD)
set build_dir $base_dir
open_stage final
set build_dir $eco_dir

set db [ord::get_db]
set block [ord::get_db_block]
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set diode_cell sky130_fd_sc_hd__diode_2

proc report_line {text} {
  global build_dir
  puts "eco_burst: $text"
  set report [open $build_dir/eco_burst.rpt a]
  puts $report $text
  close $report
}
file delete $build_dir/eco_burst.rpt

# QUERIES
# Names are looked up as the netlists write them, without the escapes that
# the database keeps before brackets.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set inst_by_name [dict create]
set base_places [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain_name [$inst getName]] $inst
  dict set base_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
  global inst_by_name
  if {![dict exists $inst_by_name $name]} {
    error "no instance $name in the base database"
  }
  return [dict get $inst_by_name $name]
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc point_um {point} {
  return [format "(%.1f, %.1f) um" [um [lindex $point 0]] [um [lindex $point 1]]]
}

# EDITS
# The generated file lists the new registers, the cone cells with their
# connections, the new D inputs and the registers that share the new
# registers' clock. They are collected here and applied below.
set new_registers {}
set cone_cells {}
set data_inputs {}
set clock_peers [dict create]

proc eco_register {name cell output group} {
  lappend ::new_registers [list $name $cell $output $group]
}

proc eco_cell {name cell group connections} {
  lappend ::cone_cells [list $name $cell $group $connections]
}

proc eco_data {register kind value} {
  lappend ::data_inputs [list $register $kind $value]
}

proc eco_clock_peers {module registers} {
  dict set ::clock_peers $module $registers
}

source $::env(ECO_EDITS)
report_line "edits: [llength $new_registers] new registers, [llength $cone_cells] cone cells,\
  [llength $data_inputs] D inputs"

# ANCHORS
# The groups of cells (a register and its cone) of the prior strip's write
# control, its new registers and prior_tready, are placed beside it, where
# prior_tready and row_bound sit. Any other group is placed beside its
# register where the base has one, and else at the centre of the base
# registers that feed it.
proc module_of {name} {
  return [lindex [split $name .] 0]
}

proc group_of_register {name} {
  regsub {\$.*$} $name {} name
  regsub {\[\d+\]$} $name {} name
  return $name
}

set write_control {}
foreach {name inst} $inst_by_name {
  if {[string match u_prior_strip.prior_tready\$* $name] || [string match u_prior_strip.row_bound\\\[*\$* $name]} {
    lappend write_control [centre_of $inst]
  }
}
if {[llength $write_control] == 0} {
  error "no prior_tready or row_bound register in the base database"
}
set write_control_anchor [centroid $write_control]
report_line "prior strip write control: [llength $write_control] registers at [point_um $write_control_anchor]"

set write_control_groups {u_prior_strip.prior_tready}
foreach entry $new_registers {
  if {[module_of [lindex $entry 3]] eq "u_prior_strip"} {
    lappend write_control_groups [lindex $entry 3]
  }
}

set group_points [dict create]
set register_points [dict create]
foreach entry $data_inputs {
  set register [lindex $entry 0]
  if {[dict exists $inst_by_name $register]} {
    dict lappend register_points [group_of_register $register] [centre_of [find_inst $register]]
  }
}
foreach entry $cone_cells {
  lassign $entry name cell group connections
  foreach {pin kind value} $connections {
    if {$kind eq "pin"} {
      dict lappend group_points $group [centre_of [find_inst [file dirname $value]]]
    }
  }
}
set anchors [dict create]
foreach group [lsort -unique [concat [lmap entry $new_registers {lindex $entry 3}] \
    [lmap entry $cone_cells {lindex $entry 2}]]] {
  if {$group in $write_control_groups} {
    dict set anchors $group $write_control_anchor
  } elseif {[dict exists $register_points $group]} {
    dict set anchors $group [centroid [dict get $register_points $group]]
  } elseif {[dict exists $group_points $group]} {
    dict set anchors $group [centroid [dict get $group_points $group]]
  } else {
    dict set anchors $group $write_control_anchor
  }
}
dict for {group anchor} $anchors {
  report_line "anchor of $group at [point_um $anchor]"
}

# The router follows every change from here on
global_route -start_incremental

# FILL
# Fill is taken out here and put in again after routing. Fill cells are
# named by row and site, so those in rows that nothing entered keep their
# names and places.
set base_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    dict unset base_places [$inst getName]
    incr base_fill
  }
}
remove_fillers

# NETS
# Every net whose pins change is kept, so that its wire is routed again.
set touched {}
proc touch {net} {
  if {$net ne "NULL" && $net ni $::touched} {
    lappend ::touched $net
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet [database_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [database_name $name]]
  }
  return $net
}

proc pin_net {reference} {
  set inst [find_inst [file dirname $reference]]
  set iterm [$inst findITerm [file tail $reference]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "no net on $reference"
  }
  return [$iterm getNet]
}

# A net that the base already has is taken from the driver nearest the anchor
proc reference_net {kind value anchor} {
  switch $kind {
    new {
      return [new_net $value]
    }
    pin {
      return [pin_net $value]
    }
    base {
      set best [lindex [lsort -integer -index 0 [lmap reference $value {
        list [distance [centre_of [find_inst [file dirname $reference]]] $anchor] $reference
      }]] 0]
      return [pin_net [lindex $best 1]]
    }
    port {
      set bterm [[ord::get_db_block] findBTerm $value]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on port $value"
      }
      return [$bterm getNet]
    }
  }
  error "cannot connect a pin to $kind $value"
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    touch [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_inst {name master_name anchor} {
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create [ord::get_db_block] $master [database_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  $inst setLocation [lindex $anchor 0] [lindex $anchor 1]
  $inst setPlacementStatus PLACED
  dict set ::inst_by_name $name $inst
  return $inst
}

# NEW REGISTERS
# Each becomes the scan flop of the same drive that the base uses. Clock,
# scan input and enable are joined once the flop has its place.
set added {}
set resized {}
set new_flops {}
foreach entry $new_registers {
  lassign $entry name cell output group
  set inst [new_inst $name [scan_master_name $cell] [dict get $anchors $group]]
  connect $inst Q [new_net $output]
  lappend added $inst
  lappend new_flops $inst
}

# CONE CELLS
foreach entry $cone_cells {
  lassign $entry name cell group connections
  set anchor [dict get $anchors $group]
  set inst [new_inst $name $cell $anchor]
  foreach {pin kind value} $connections {
    connect $inst $pin [reference_net $kind $value $anchor]
  }
  lappend added $inst
}

# D INPUTS
# The old next-state net of a changed register is kept for the sweep.
set old_data_nets {}
foreach entry $data_inputs {
  lassign $entry register kind value
  set inst [find_inst $register]
  set old_net [[$inst findITerm D] getNet]
  if {$inst ni $added && $old_net ne "NULL"} {
    lappend old_data_nets $old_net
  }
  connect $inst D [reference_net $kind $value [centre_of $inst]]
}

# SWEEP
# Base cells that no longer drive anything are removed, back from the old
# D inputs to registers, macros and ports.
proc drives_nothing {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach other [$net getITerms] {
        if {$other ne $iterm} {
          return 0
        }
      }
    }
  }
  return 1
}

proc stores_state {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] in {CLK GATE}} {
      return 1
    }
  }
  return 0
}

set removed {}
set destroyed {}
set pending $old_data_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net in $destroyed || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  if {$driver ne "" && ![stores_state $driver] && [drives_nothing $driver]} {
    foreach iterm [$driver getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$input_net getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
        touch $input_net
        lappend pending $input_net
      }
    }
    lappend removed "[plain_name [$driver getName]] [[$driver getMaster] getName]"
    dict unset inst_by_name [plain_name [$driver getName]]
    dict unset base_places [$driver getName]
    odb::dbInst_destroy $driver
  }
  if {[llength [$net getITerms]] == 0} {
    set touched [lsearch -all -inline -not -exact $touched $net]
    lappend destroyed $net
    odb::dbNet_destroy $net
  }
}
foreach line $removed {
  report_line "removed $line"
}

# PLACEMENT
# The base cells are held firm from here on, so that legalization, repair and
# the router's antenna repair move only the new cells and those that are
# grown below. They are set back to placed before the database is written.
set pinned {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus FIRM
    lappend pinned [$inst getName]
  }
}

proc place_new_cells {insts} {
  foreach inst $insts {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  check_placement -verbose
}

place_new_cells $added

# CLOCK AND SCAN
# A new flop takes the clock leaf net of the nearest base register of its
# module on the same clock, and goes into the scan chain just ahead of the
# nearest flop of a chain of that clock, with that flop's scan enable.
set chain_file [open $base_dir/chains.txt]
set chains {}
set chain_clocks {}
foreach line [split [read $chain_file] \n] {
  if {[regexp {^chain (\d+) clock (\S+)} $line -> index clock]} {
    lappend chains {}
    lappend chain_clocks $clock
  } elseif {[string trim $line] ne ""} {
    lset chains end [concat [lindex $chains end] [list [string trim $line]]]
  }
}
close $chain_file

proc nearest {inst names} {
  set place [centre_of $inst]
  set best ""
  foreach name $names {
    if {![dict exists $::inst_by_name $name]} {
      continue
    }
    set candidate [dict get $::inst_by_name $name]
    if {$candidate eq $inst || [lsearch -exact $::new_flops $candidate] >= 0} {
      continue
    }
    set gap [distance [centre_of $candidate] $place]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $name $candidate]
    }
  }
  if {$best eq ""} {
    error "no register near [$inst getName]"
  }
  return $best
}

set chain_flops {}
foreach chain $chains clock $chain_clocks {
  if {$clock eq "clk"} {
    set chain_flops [concat $chain_flops $chain]
  }
}

foreach inst $new_flops {
  set name [plain_name [$inst getName]]
  set module [module_of $name].
  lassign [nearest $inst [dict get $clock_peers $module]] gap peer_name peer
  connect $inst CLK [[$peer findITerm CLK] getNet]
  report_line "$name: clock [[[$peer findITerm CLK] getNet] getName] of $peer_name, [format %.1f [um $gap]] um away"

  lassign [nearest $inst $chain_flops] gap next_name next
  connect $inst SCD [[$next findITerm SCD] getNet]
  connect $inst SCE [[$next findITerm SCE] getNet]
  connect $next SCD [[$inst findITerm Q] getNet]
  set index 0
  foreach chain $chains {
    set position [lsearch -exact $chain $next_name]
    if {$position >= 0} {
      lset chains $index [linsert $chain $position $name]
    }
    incr index
  }
  lappend chain_flops $name
  report_line "$name: scan chain ahead of $next_name, [format %.1f [um $gap]] um away"
}

set chain_file [open $build_dir/chains.txt w]
set index 0
foreach chain $chains clock $chain_clocks {
  puts $chain_file "chain $index clock $clock length [llength $chain] in scan_in\[$index\] out scan_out\[$index\]"
  foreach flop $chain {
    puts $chain_file "  $flop"
  }
  incr index
}
close $chain_file

# EXTRACTION
# The technology LEF gives the cuts no resistance, so the kit's contact
# values are set first, as in the base's ECO stage.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
proc read_extraction {} {
  global build_dir rules_dir
  foreach {rules corners} {max {slow shift_slow} min {fast shift_fast}} {
    extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
    write_spef $build_dir/eco_burst_$rules.spef
    foreach corner $corners {
      read_spef -corner $corner $build_dir/eco_burst_$rules.spef
    }
  }
}

# Pins over the slew target at the slow corner, on extracted wires. The
# target keeps a margin under the limit of 0.5 ns, as the base's ECO stage
# does, because sign-off's extraction reads slews up to a fifth slower.
set slew_target 0.4
set buffer_slew 0.45
proc slew_violators {target} {
  set_max_transition $target [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators}
  set_max_transition 0.5 [current_design]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  return $pins
}

# A cell that drives a net over the slew target takes the next drive of
# its kind. Growing a cell adds none, where a buffer would, so a buffer is
# taken only where a cell has no larger drive. A grown base
# cell may move, like the new cells, since its wider self can overlap its
# neighbours. Clock tree cells are left alone.
set movable {}
proc grow_drivers {may_buffer} {
  global db block movable resized slew_target
  set grown {}
  set over_limit {}
  if {$may_buffer} {
    set over_limit [slew_violators $::buffer_slew]
  }
  foreach pin_name [slew_violators $slew_target] {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
      if {$inst eq "NULL" || $inst in $grown} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match *clkbuf* $master] || [string match *clkinv* $master] || \
          ![regexp {^(.*)_(\d+)$} $master -> stem drive]} {
        continue
      }
      set largest 1
      foreach bigger {2 4 8 12 16} {
        set stronger [$db findMaster ${stem}_$bigger]
        if {$bigger > $drive && $stronger ne "NULL"} {
          set largest 0
          report_line "slew: [plain_name [$inst getName]] $master to [$stronger getName]"
          $inst swapMaster $stronger
          lappend grown $inst
          if {$inst ni $movable} {
            lappend movable $inst
            lappend resized $inst
          }
          break
        }
      }
      if {$largest && $pin_name in $over_limit} {
        lappend grown $inst [buffer_output $inst]
      }
    }
  }
  return $grown
}

# A cell that is already at its largest drive and still over buffer_slew
# itself on extracted wires gets a buffer beside it, which takes over all of
# its loads. Base cells are buffered too, since on the repaired RTL's base
# layout the write control's wr_beat[2] register (sdfxtp_4) drove 0.54 ns.
# buffer_slew lies below the 0.5 ns limit, since sign-off read four pins
# that this stage had left under the limit at 0.518 ns (run E15).
set slew_buffers 0
proc buffer_output {inst} {
  global slew_buffers
  set block [ord::get_db_block]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  set buffer [new_inst "[module_of [$inst getName]].eco_burst_slew_buffer_$slew_buffers" \
    sky130_fd_sc_hd__buf_4 [lrange [$inst getLocation] 0 1]]
  set output [new_net "[module_of [$inst getName]].eco_burst_slew_net_$slew_buffers"]
  incr slew_buffers
  foreach load [$net getITerms] {
    if {![$load isOutputSignal]} {
      $load disconnect
      $load connect $output
    }
  }
  connect $buffer A $net
  connect $buffer X $output
  lappend ::added $buffer
  lappend ::movable $buffer
  report_line "slew: [plain_name [$inst getName]] is at its largest drive, buffered by [$buffer getName]"
  return $buffer
}

# REPAIR
# The cones are mapped for area, with small drives. Slew and load are
# repaired on the nets that the edits touched, and the other nets are held
# meanwhile. Any new buffer is legalized like the cells before it.
set base_masters [dict create]
foreach inst [$block getInsts] {
  dict set base_masters $inst [[$inst getMaster] getName]
}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && $net ni $touched && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# The cone cells take at least drive 2. Mapped for area they would be the
# smallest, and placed into the gaps that the base leaves they stand up to
# a hundred microns apart, too far for the slew limit at the slow corner.
foreach inst $added {
  if {$inst ni $new_flops && [regexp {^(.*)_(\d+)$} [[$inst getMaster] getName] -> stem drive] && $drive < 2} {
    set stronger [$db findMaster ${stem}_2]
    if {$stronger ne "NULL"} {
      $inst swapMaster $stronger
    }
  }
}

# A new flop whose output runs far, as the left pointer does from the
# sequencer into the prior strip, takes the strongest drive of its kind,
# which costs no cell where a buffer would.
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [centre_of [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

foreach inst $new_flops {
  set span [net_span [[$inst findITerm Q] getNet]]
  if {$span > 100.0} {
    regsub {_\d+$} [[$inst getMaster] getName] _4 strongest
    $inst swapMaster [$db findMaster $strongest]
    report_line "[plain_name [$inst getName]]: output spans [format %.0f $span] um, drive 4"
  }
}

# Drivers are grown on estimated wires first, and only what growing
# cannot mend is buffered.
set movable $added
for {set round 0} {$round < 3} {incr round} {
  estimate_parasitics -placement
  set grown [grow_drivers 0]
  report_line "slew round $round on estimated wires: [llength $grown] cells grown"
  if {[llength $grown] == 0} {
    break
  }
}
estimate_parasitics -placement
repair_design_with_free_controls
foreach net $held {
  $net setDoNotTouch 0
}
set buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $base_masters $inst]} {
    lappend buffers $inst
    lappend added $inst
  } elseif {[dict get $base_masters $inst] ne [[$inst getMaster] getName]} {
    report_line "resized [plain_name [$inst getName]] [dict get $base_masters $inst] to [[$inst getMaster] getName]"
    if {$inst ni $added} {
      lappend resized $inst
    }
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
report_line "repair: [llength $buffers] buffers"
set movable [lsort -unique [concat $movable $added]]
place_new_cells $movable
global_connect

# ROUTING
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

proc route_in_detail {} {
  global build_dir
  detailed_route -output_drc $build_dir/eco_burst_drc.rpt \
    -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  drt::check_drc -output_file $build_dir/eco_burst_check_drc.rpt
  check_antennas -report_file $build_dir/eco_burst_antenna.rpt
}

# The reports are empty when clean
proc clean_reports {} {
  global build_dir
  foreach name {eco_burst_drc.rpt eco_burst_check_drc.rpt eco_burst_antenna.rpt} {
    if {![file exists $build_dir/$name] || [file size $build_dir/$name] > 0} {
      return 0
    }
  }
  return 1
}

# SLEW
# Extracted wires in the crowded write control run longer than estimated,
# so drivers are grown again on them, and their nets routed again, until no
# driver grows, six rounds at most. On the repaired RTL's base layout three
# rounds still grew three cells and left five pins over 0.5 ns.
route_in_detail
for {set round 0} {$round < 6} {incr round} {
  read_extraction
  set grown [grow_drivers 1]
  report_line "slew round $round on extracted wires: [llength $grown] cells grown"
  if {[llength $grown] == 0} {
    break
  }
  global_route -start_incremental
  place_new_cells $movable
  global_connect
  foreach inst $grown {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        touch $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
  }
  global_route -end_incremental
  route_in_detail
}

# Rerouted nets can break the antenna rule again, so diodes are repaired and
# the nets routed again, three rounds at most.
for {set round 0} {$round < 3 && ![clean_reports]} {incr round} {
  repair_antennas $diode_cell -ratio_margin 30
  route_in_detail
}
if {![clean_reports]} {
  puts stderr "eco_burst: router or antenna violations remain, see $build_dir/eco_burst_*.rpt"
  exit 1
}

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

foreach name $pinned {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# FINAL VIEWS
# OpenROAD's antenna checker, which sign-off runs on the DEF, judges the
# written DEF as in the finish stage.
save_stage final
write_def $build_dir/final.def
set antenna_report $build_dir/final_antenna.rpt
if {[catch {exec env PLATFORM_DIR=$platform_dir VIEWS=$views_dir ANTENNA_DEF=$build_dir/final.def \
    ANTENNA_REPORT=$antenna_report openroad -exit -no_init -no_splash -threads $thread_count \
    [file join [file dirname [info script]] antenna_check.tcl] 2>@1} output]} {
  puts stderr "eco_burst: the antenna check on final.def failed: $output"
  exit 1
}
if {![regexp {ANT-0001\] Found (\d+) pin violations} $output -> antenna_pins]} {
  puts stderr "eco_burst: the antenna check on final.def gave no pin count"
  exit 1
}
report_line "antenna pins over the rule in final.def: $antenna_pins"
if {$antenna_pins > 0} {
  puts stderr "eco_burst: antenna violations in final.def, see $antenna_report"
  exit 1
}
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $build_dir/final.v

# GDS
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set stream_args [list --def $build_dir/final.def --tech $platform_dir/sky130hd.lyt --top $top_module \
  --out $build_dir/final.gds --lef $platform_dir/lef/sky130_fd_sc_hd.tlef \
  --lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef --gds $kit_dir/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach macro [list $prior_master $current_master] {
  lappend stream_args --lef $views_dir/$macro.lef --gds $kit_dir/sky130_sram_macros/gds/$macro.gds
}
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
exec $python [file join [file dirname [info script]] .. scripts stream_gds.py] {*}$stream_args >@ stdout 2>@ stderr

# REPORT
# Moves are counted over the base cells that remain, fill aside.
set moved 0
dict for {name place} $base_places {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    report_line "removed by the router [plain_name $name]"
    lappend removed "[plain_name $name] (router)"
  } elseif {[list [$inst getLocation] [$inst getOrient]] ne $place} {
    incr moved
    report_line "moved [plain_name $name]"
  }
}
set eco_fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr eco_fill
  } elseif {![dict exists $base_places [$inst getName]] && $inst ni $added} {
    report_line "added by the router [plain_name [$inst getName]] [[$inst getMaster] getName]"
    lappend added $inst
  }
}
report_line "cells added: [llength $added] ([llength $new_flops] flops), removed: [llength $removed],\
  resized: [llength [lsort -unique $resized]], moved: $moved"
report_line "fill cells: $base_fill in the base, $eco_fill now"
report_line "nets rerouted: [llength $touched]"

read_extraction
report_line "pins over the slew target of $slew_target ns: [llength [slew_violators $slew_target]],\
  over the limit of 0.5 ns: [llength [slew_violators 0.5]]"
report_line [format "setup %7.3f ns  hold %7.3f ns  shift setup %7.3f ns  shift hold %7.3f ns" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
  [sta::worst_slack -corner shift_slow -max] [sta::worst_slack -corner shift_fast -min]]
