source [file join [file dirname [info script]] .. setup.tcl]
set ::clock_tree_built 1

# The layout tool's Tcl has no package path, so tclsh's is taken for tcllib
lappend auto_path {*}[exec tclsh << {puts $auto_path}]
package require json

set script_dir [file join [file dirname [info script]] .. .. scripts]
set python python3
if {[info exists ::env(PYTHON_EXE)]} {
  set python $::env(PYTHON_EXE)
}
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

file delete $build_dir/eco.rpt
proc report_line {text} {
  global build_dir
  puts "metal_layout: $text"
  set report [open $build_dir/eco.rpt a]
  puts $report $text
  close $report
}

proc stop {text} {
  global build_dir
  puts stderr "metal_layout: $text"
  set report [open $build_dir/eco.rpt a]
  puts $report "FAIL $text"
  close $report
  exit 1
}

# START DESIGN
# The spare revision's routed DEF is read, not its database, because held
# nets can be turned into special wiring only in a session that was read
# from DEF.
foreach name {METAL_START_BUILD METAL_EDITS} {
  if {![info exists ::env($name)]} {
    stop "environment variable $name is not set"
  }
}
set start_dir $::env(METAL_START_BUILD)
set start_def $start_dir/final.def
set edits_file $::env(METAL_EDITS)
foreach path [list $start_def $start_dir/chains.txt $edits_file] {
  if {![file exists $path]} {
    stop "no file $path"
  }
}
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach macro [list $prior_master $current_master] {
  read_lef $views_dir/$macro.lef
}
read_def $start_def
source $platform_dir/setRC.tcl
set_layers
set block [ord::get_db_block]

# QUERIES
# The edit list names cells and nets without the escapes that the database
# keeps before brackets.
proc plain_name {name} {
  return [string map {\\ {}} $name]
}

proc database_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set inst_by_name [dict create]
foreach inst [$block getInsts] {
  dict set inst_by_name [plain_name [$inst getName]] $inst
}
set net_by_name [dict create]
foreach net [$block getNets] {
  dict set net_by_name [plain_name [$net getName]] $net
}

proc find_inst {name} {
  if {![dict exists $::inst_by_name $name]} {
    stop "no instance $name in [file tail $::start_def]"
  }
  return [dict get $::inst_by_name $name]
}

proc find_net {name} {
  if {![dict exists $::net_by_name $name]} {
    stop "no net $name in [file tail $::start_def] or the new nets"
  }
  return [dict get $::net_by_name $name]
}

proc um_text {dbu} {
  return [format %.1f [um $dbu]]
}

# EDIT LIST
set handle [open $edits_file]
if {[catch {json::json2dict [read $handle]} edits]} {
  stop "cannot read $edits_file: $edits"
}
close $handle
foreach key {nets renames connections spares} {
  if {![dict exists $edits $key]} {
    stop "$edits_file has no '$key'"
  }
}
set reroutes {}
if {[dict exists $edits reroute]} {
  set reroutes [dict get $edits reroute]
}
report_line "edit list [file normalize $edits_file]: [llength [dict get $edits nets]] nets,\
  [llength [dict get $edits connections]] connections, [llength [dict get $edits renames]] renames,\
  [llength [dict get $edits spares]] spares, [llength $reroutes] nets routed again"

# SPARES
# Every spare that the list uses must be a placed spare of its island and of
# the type that the list gives.
set spare_roles [dict create]
foreach spare [dict get $edits spares] {
  set name [dict get $spare inst]
  set inst [find_inst $name]
  set master [[$inst getMaster] getName]
  if {![regexp {^spare_(\d+)_\d+$} $name -> island] || [scan $island %d] != [scan [dict get $spare island] %d]} {
    stop "$name is no spare of island [dict get $spare island]"
  }
  if {$master ne "sky130_fd_sc_hd__[dict get $spare type]"} {
    stop "$name is a $master, not a [dict get $spare type]"
  }
  if {![$inst isFixed]} {
    stop "$name is not placed fixed"
  }
  dict set spare_roles $name [dict get $spare role]
}

# NETS
# A changed net is one that gains or loses a pin, and every changed net loses
# its wire and is routed again.
set changed {}
proc change {net} {
  if {$net ne "NULL" && $net ni $::changed} {
    lappend ::changed $net
  }
}

foreach name [dict get $edits nets] {
  if {[dict exists $net_by_name $name]} {
    stop "new net $name is already in the design"
  }
  set net [odb::dbNet_create $block [database_name $name]]
  dict set net_by_name $name $net
  change $net
}

# CONNECTIONS
# Only spare pins may be connected, and the data and scan pins of the registers
# whose next state the change extends: the median vector and read data bit 4.
set extended_registers {^(u_vector_median\.med_v[xy]\[\d+\]|u_axil_regs\.s_axil_rdata\[4\])\$}
set used_spares {}
foreach connection [dict get $edits connections] {
  lassign $connection name pin_name net_name
  set inst [find_inst $name]
  if {[dict exists $spare_roles $name]} {
    if {$name ni $used_spares} {
      lappend used_spares $name
    }
  } elseif {$pin_name ni {D SCD SCE} || ![regexp $extended_registers $name]} {
    stop "connection of $name/$pin_name: only listed spares and the data and scan pins of the extended registers may be connected"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    stop "$name has no pin $pin_name"
  }
  set net [find_net $net_name]
  if {[$iterm getNet] ne "NULL"} {
    change [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  change $net
}
report_line ""
report_line [format "%-14s %-14s %6s %18s  %s" spare type island "place um" role]
foreach spare [dict get $edits spares] {
  set name [dict get $spare inst]
  set inst [find_inst $name]
  set place [format "(%.2f, %.2f)" [um [lindex [$inst getLocation] 0]] [um [lindex [$inst getLocation] 1]]]
  report_line [format "%-14s %-14s %6s %18s  %s" $name [dict get $spare type] [dict get $spare island] $place \
    [dict get $spare role]]
  if {$name ni $used_spares} {
    report_line "listed spare $name has no connection"
  }
}
report_line ""

# Extra nets to route again, each with its own layers if given
foreach entry $reroutes {
  set net [find_net [lindex $entry 0]]
  change $net
  if {[llength $entry] > 1} {
    set_net_routing -layers [lindex $entry 1] [get_nets [$net getName]]
    report_line "[plain_name [$net getName]] is routed on [lindex $entry 1]"
  }
}

# RENAMES
set renames [dict get $edits renames]
foreach rename $renames {
  lassign $rename old new
  set inst [find_inst $old]
  if {[dict exists $inst_by_name $new]} {
    stop "renamed cell $new is already in the design"
  }
  $inst rename [database_name $new]
  dict unset inst_by_name $old
  dict set inst_by_name $new $inst
}

# Each changed net needs one driver, or a port, if it has loads, and no
# power net may change.
foreach net $changed {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK RESET SCAN TIEOFF ANALOG}} {
    stop "changed net [$net getName] is a [$net getSigType] net"
  }
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  set drivers [expr {$drivers + [llength [$net getBTerms]]}]
  if {$drivers > 1 || ($loads > 0 && $drivers == 0)} {
    stop "changed net [plain_name [$net getName]] has $drivers drivers and $loads loads"
  }
  if {$loads == 0} {
    report_line "changed net [plain_name [$net getName]] has no load"
  }
}
report_line "changed nets: [llength $changed]"

# HELD WIRING
# Every net that did not change is made special, with its wire's shapes as
# special wires, so that the router takes them as fixed. Its own wire is
# detached meanwhile and attached again after the route, which splices the
# changed nets' new wiring into the held design.
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held [dict create]
set held_shapes 0
set made_special {}
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $special_wire $via [expr {[$shape xMin] - [$origin xMin]}] \
          [expr {[$shape yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $special_wire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
    $wire detach
    dict set held $net $wire
  }
  $net setSpecial
  lappend made_special $net
}
report_line "held nets: [dict size $held] with $held_shapes shapes"

# SPARE PIN ACCESS
# Held met1 wiring over a spare's pin can leave the router no way onto it: on
# the repaired RTL's spare layout, the route stopped with no access point for
# a mux2_2 spare's output (DRT-0073, runs MC10 and MC11). A held net with a
# met1 shape, or a via to or from met1, within one met1 spacing of a pin of a
# used spare is released and routed again with the changed nets. Clock nets
# stay held: a rib net released so came back over the slew target.
set pin_reach [expr {round(0.17 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set pin_boxes {}
set new_names [dict create {*}[concat {*}[dict get $edits renames]]]
foreach spare [dict get $edits spares] {
  set name [dict get $spare inst]
  if {[dict exists $new_names $name]} {
    set name [dict get $new_names $name]
  }
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm getNet] ni $changed} {
      continue
    }
    set box [$iterm getBBox]
    lappend pin_boxes [list [expr {[$box xMin] - $pin_reach}] [expr {[$box yMin] - $pin_reach}] \
      [expr {[$box xMax] + $pin_reach}] [expr {[$box yMax] + $pin_reach}]]
  }
}
set reach_x1 [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 0}]]
set reach_y1 [tcl::mathfunc::min {*}[lmap box $pin_boxes {lindex $box 1}]]
set reach_x2 [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 2}]]
set reach_y2 [tcl::mathfunc::max {*}[lmap box $pin_boxes {lindex $box 3}]]
set released {}
foreach net $made_special {
  if {![dict exists $held $net] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set over 0
  foreach special_wire [$net getSWires] {
    foreach sbox [$special_wire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {li1 met1}} {
          continue
        }
      } elseif {[[$sbox getTechLayer] getName] ne "met1"} {
        continue
      }
      set x1 [$sbox xMin]
      set y1 [$sbox yMin]
      set x2 [$sbox xMax]
      set y2 [$sbox yMax]
      if {$x2 < $reach_x1 || $x1 > $reach_x2 || $y2 < $reach_y1 || $y1 > $reach_y2} {
        continue
      }
      foreach box $pin_boxes {
        lassign $box px1 py1 px2 py2
        if {$x2 >= $px1 && $x1 <= $px2 && $y2 >= $py1 && $y1 <= $py2} {
          set over 1
          break
        }
      }
      if {$over} {
        break
      }
    }
    if {$over} {
      break
    }
  }
  if {$over} {
    lappend released $net
  }
}
foreach net $released {
  $net destroySWires
  $net clearSpecial
  odb::dbWire_destroy [dict get $held $net]
  dict unset held $net
  set made_special [lsearch -all -inline -not -exact $made_special $net]
  lappend changed $net
  report_line "released: [plain_name [$net getName]] runs over a used spare's pin"
}
set released_file $build_dir/eco_released.txt
set handle [open $released_file w]
foreach net $released {
  puts $handle [plain_name [$net getName]]
}
close $handle
report_line "released nets: [llength $released]"

# ROUTING
# The router may cure antennas with metal bridges alone, because its diodes
# and repeaters would be new cells. Antennas are judged on the written DEF
# below.
set route_start [clock milliseconds]
global_route -critical_nets_percentage 0
detailed_route -output_drc $build_dir/eco_drc.rpt -bottom_routing_layer met1 -top_routing_layer met4 \
  -bridge_antennas -no_timing -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
if {![file exists $build_dir/eco_drc.rpt] || [file size $build_dir/eco_drc.rpt] > 0} {
  stop "the router left violations, see $build_dir/eco_drc.rpt"
}

foreach net $made_special {
  $net destroySWires
  $net clearSpecial
  if {[dict exists $held $net]} {
    [dict get $held $net] attach $net
  }
}
report_line [format "route of the changed nets: %.1f s" $route_seconds]

foreach net $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    stop "changed net [plain_name [$net getName]] was not routed"
  }
}

# ROUTING CHECKS
# The whole design is checked, held wiring included.
drt::check_drc -output_file $build_dir/eco_check_drc.rpt
if {![file exists $build_dir/eco_check_drc.rpt] || [file size $build_dir/eco_check_drc.rpt] > 0} {
  stop "design rule violations after the route, see $build_dir/eco_check_drc.rpt"
}
set wiring_faults [check_wiring -verbose]
if {$wiring_faults > 0} {
  stop "$wiring_faults wiring faults after the route"
}
report_line "design rule check and wiring check: clean"

# CELL AND WIRING COMPARISON
# The written DEF is held to the spare revision's, line by line outside the
# changed nets, by a script that reads both files and the edit list alone.
write_def $build_dir/final.def
if {[catch {exec $python [file join $script_dir metal_compare.py] --start $start_def --final $build_dir/final.def \
    --edits $edits_file --released $released_file --changed $build_dir/eco_changed.txt 2>@1} output]} {
  foreach line [split $output \n] {
    report_line $line
  }
  stop "the DEF differs from [file normalize $start_def] beyond the edit list"
}
foreach line [split $output \n] {
  report_line $line
}
set listed [lsort [split [string trim [exec cat $build_dir/eco_changed.txt]] \n]]
if {$listed ne [lsort [lmap net $changed {plain_name [$net getName]}]]} {
  stop "the comparison's changed nets are not the stage's"
}

# ANTENNAS
# OpenROAD's checker, which sign-off runs on the DEF, judges the written DEF.
set antenna_report $build_dir/eco_antenna.rpt
if {[catch {exec env PLATFORM_DIR=$platform_dir VIEWS=$views_dir ANTENNA_DEF=$build_dir/final.def \
    ANTENNA_REPORT=$antenna_report openroad -exit -no_init -no_splash -threads $thread_count \
    [file join [file dirname [info script]] .. antenna_check.tcl] 2>@1} output]} {
  stop "the antenna check on final.def failed: $output"
}
if {![regexp {ANT-0001\] Found (\d+) pin violations} $output -> antenna_pins]} {
  stop "the antenna check on final.def gave no pin count"
}
report_line "antenna pins over the rule in final.def: $antenna_pins"
if {[file exists $antenna_report]} {
  set changed_names [lmap net $changed {plain_name [$net getName]}]
  foreach line [split [exec cat $antenna_report] \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      report_line "antenna: [plain_name $name] ([expr {[plain_name $name] in $changed_names ? "changed" : "held"}])"
    }
  }
}

# WIRE LENGTH
report_line ""
report_line [format "%-48s %5s %10s  %s" net pins "length um" layers]
set total_length 0
foreach net [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $changed] {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  set length 0
  set layers {}
  if {[$net getWire] ne "NULL"} {
    set length [[$net getWire] getLength]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $layers} {
          lappend layers $layer
        }
      }
    }
  }
  incr total_length $length
  report_line [format "%-48s %5d %10s  %s" [plain_name [$net getName]] $pins [um_text $length] [lsort $layers]]
}
report_line "wire of the changed nets: [um_text $total_length] um"
report_line ""

# CLOCK SPACING
# Held clock wires lose their non-default rule while they are special wiring,
# so the router keeps only the layer's own spacing to them. The places where
# a changed net comes closer than the rule's spacing are counted.
proc segments {net} {
  global shape shapes
  set found {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      lappend found [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $found
}

set rule_segments {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || $net in $changed || [$net getWire] eq "NULL"} {
    continue
  }
  set spacing [dict create]
  foreach layer_rule [$rule getLayerRules] {
    set layer [$layer_rule getLayer]
    if {[$layer_rule getSpacing] > [$layer getSpacing]} {
      dict set spacing [$layer getName] [$layer_rule getSpacing]
    }
  }
  foreach segment [segments $net] {
    if {[dict exists $spacing [lindex $segment 0]]} {
      lappend rule_segments [concat [dict get $spacing [lindex $segment 0]] $segment]
    }
  }
}
set close_places 0
set close_nets {}
foreach net $changed {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach segment [segments $net] {
    lassign $segment layer x_min y_min x_max y_max
    foreach rule_segment $rule_segments {
      lassign $rule_segment spacing rule_layer rule_x_min rule_y_min rule_x_max rule_y_max
      if {$rule_layer ne $layer} {
        continue
      }
      set gap_x [expr {max(0, $rule_x_min - $x_max, $x_min - $rule_x_max)}]
      set gap_y [expr {max(0, $rule_y_min - $y_max, $y_min - $rule_y_max)}]
      if {$gap_x * $gap_x + $gap_y * $gap_y < $spacing * $spacing} {
        incr close_places
        if {[plain_name [$net getName]] ni $close_nets} {
          lappend close_nets [plain_name [$net getName]]
        }
      }
    }
  }
}
report_line "changed wire closer to a clock wire than its rule's spacing: $close_places places\
  ([llength $rule_segments] rule segments)[expr {$close_places > 0 ? " on [join $close_nets {, }]" : ""}]"

# EXTRACTION
# The cuts get the kit's resistances and each rule set is read into its
# corners, as in the extraction stage.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
load_modes
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach {rules corners} {max {slow shift_slow} min {fast shift_fast}} {
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $build_dir/eco_$rules.spef
  foreach corner $corners {
    read_spef -corner $corner $build_dir/eco_$rules.spef
  }
}

# SLEW
# Every pin of a changed net is checked against 0.4 ns at the slow corner, a
# margin under the limit of 0.5 ns, because sign-off's extraction reads slews
# up to a fifth slower. The pins over the target are reported and counted for
# make metal-slew-target; the limit itself is sign-off's to judge.
set slew_target 0.4
set worst_slew 0.0
set worst_pin ""
set slow_pins {}
foreach net $changed {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_target} {
      lappend slow_pins [format "%s %.3f ns on %s" [get_full_name $pin] $slew [plain_name [$net getName]]]
    }
  }
}
report_line [format "worst slew on the changed nets: %.3f ns at %s" $worst_slew $worst_pin]
foreach line $slow_pins {
  report_line "slew over $slew_target ns: $line"
}
report_line "[llength $slow_pins] pins of changed nets over the target of $slew_target ns"

# TIMING
# Slack is read through every pin of the changed nets, and for the whole
# design at each corner.
set worst_setup ""
set worst_hold ""
foreach net $changed {
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < 1e29 && ($worst_setup eq "" || $slack < [lindex $worst_setup 0])} {
      set worst_setup [list $slack [get_full_name $pin]]
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 1e29 && ($worst_hold eq "" || $slack < [lindex $worst_hold 0])} {
      set worst_hold [list $slack [get_full_name $pin]]
    }
  }
}
set timing [list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner fast -min] \
  [sta::worst_slack -corner shift_slow -max] [sta::worst_slack -corner shift_fast -min]]
report_line [format "setup %7.3f ns  hold %7.3f ns  shift setup %7.3f ns  shift hold %7.3f ns" {*}$timing]
foreach {kind worst} [list setup $worst_setup hold $worst_hold] {
  if {$worst eq ""} {
    report_line "no $kind path through the changed nets"
  } else {
    report_line [format "worst $kind slack through the changed nets: %.3f ns at %s" {*}$worst]
  }
}

# VERDICT
set faults {}
if {$antenna_pins > 0} {
  lappend faults "$antenna_pins antenna pins over the rule, see $antenna_report"
}
if {[lindex [lsort -real $timing] 0] < 0} {
  lappend faults "negative slack"
}
if {[llength $faults] > 0} {
  stop [join $faults {, }]
}

# FINAL VIEWS
save_stage final
write_verilog -remove_cells [concat $fill_cells [list $tap_master]] $build_dir/final.v

# Chains keep their order, and a renamed spare flop keeps its place in them
set rename_map [dict create]
foreach rename $renames {
  dict set rename_map [lindex $rename 0] [lindex $rename 1]
}
set input [open $start_dir/chains.txt]
set output [open $build_dir/chains.txt w]
foreach line [split [string trimright [read $input] \n] \n] {
  set flop [string trim $line]
  if {[string match "  *" $line] && [dict exists $rename_map $flop]} {
    set line "  [dict get $rename_map $flop]"
  }
  puts $output $line
}
close $input
close $output

# GDS
set kit_dir $::env(PDK_ROOT)/sky130A/libs.ref
set stream_args [list --def $build_dir/final.def --tech $platform_dir/sky130hd.lyt --top $top_module \
  --out $build_dir/final.gds --lef $platform_dir/lef/sky130_fd_sc_hd.tlef \
  --lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef --gds $kit_dir/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach macro [list $prior_master $current_master] {
  lappend stream_args --lef $views_dir/$macro.lef --gds $kit_dir/sky130_sram_macros/gds/$macro.gds
}
exec $python [file join $script_dir stream_gds.py] {*}$stream_args >@ stdout 2>@ stderr

# PICTURE
exec env QT_QPA_PLATFORM=offscreen PLATFORM_DIR=$platform_dir VIEWS=$views_dir \
  PICTURE_DEF=$build_dir/final.def PICTURE_PNG=[file normalize $build_dir/final.png] \
  openroad -exit -no_init [file join [file dirname [info script]] .. picture.tcl] >@ stdout 2>@ stderr
report_line "wrote final.odb, final.def, final.v, final.gds, final.png and chains.txt"
