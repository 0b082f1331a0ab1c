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
# prior_tready and row_bound sit. Any other group is placed at the centre of
# its register, where the base has it, and the base registers that feed it.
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
foreach entry $data_inputs {
  set register [lindex $entry 0]
  if {[dict exists $inst_by_name $register]} {
    dict lappend group_points [group_of_register $register] [centre_of [find_inst $register]]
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
  if {$group ni $write_control_groups && [dict exists $group_points $group]} {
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
# Only the new cells are legalized, around their anchors, with the other
# cells locked meanwhile.
proc place_new_cells {insts} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $insts} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  } elseif {[dict get $base_masters $inst] ne [[$inst getMaster] getName]} {
    report_line "resized [plain_name [$inst getName]] [dict get $base_masters $inst] to [[$inst getMaster] getName]"
    if {$inst ni $added} {
      lappend resized $inst
    }
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
report_line "repair: [llength $buffers] buffers"
place_new_cells $added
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

# Rerouted nets can break the antenna rule again, so diodes are repaired and
# the nets routed again, three rounds at most.
route_in_detail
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
  resized: [llength $resized], moved: $moved"
report_line "fill cells: $base_fill in the base, $eco_fill now"
report_line "nets rerouted: [llength $touched]"

foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {rules corners} {max {slow shift_slow} min {fast shift_fast}} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/eco_burst_$rules.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_burst_$rules.spef
  }
}
report_line [format "setup %7.3f ns  hold %7.3f ns  shift setup %7.3f ns  shift hold %7.3f ns" \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
  [sta::worst_slack -corner shift_slow -max] [sta::worst_slack -corner shift_fast -min]]
