# SETTINGS
# Environment variables override the database, the parasitics, the corners and
# the limits (ns).
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "clock_insertion: FAIL: $message"
  exit 1
}

foreach name {FLOW_BUILD SDC_FUNC VIEWS PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "environment variable $name is not set"
  }
}
set database [setting CLOCK_DB $::env(FLOW_BUILD)/5_cts.odb]
set parasitics [setting CLOCK_PARASITICS estimated]
set spef_dir [setting CLOCK_SPEF_DIR ""]
set insertion_limit [setting INSERTION_LIMIT 3.5]
set skew_limit [setting SKEW_LIMIT 0.6]
set balance_limit [setting BALANCE_LIMIT 0.6]
if {![file exists $database]} {
  fail "no database $database"
}

# CORNERS
# Each corner's extraction rules. Insertion and skew are held to their limits
# at the corners of LIMIT_CORNERS, the slow corner unless set, and the balance
# between the clocks at every corner timed. Placement estimates are timed at
# the slow corner and extracted parasitics at all three, unless CLOCK_CORNERS
# names others.
set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}
set limit_corners [setting LIMIT_CORNERS ss_100C_1v60]

switch $parasitics {
  estimated {
    set corners [setting CLOCK_CORNERS ss_100C_1v60]
  }
  extracted {
    set corners [setting CLOCK_CORNERS [dict keys $corner_rules]]
  }
  default {
    fail "CLOCK_PARASITICS is $parasitics, expected estimated or extracted"
  }
}
if {$spef_dir ne "" && $parasitics ne "extracted"} {
  fail "CLOCK_SPEF_DIR is set, so CLOCK_PARASITICS must be extracted, not $parasitics"
}
foreach name [concat $corners $limit_corners] {
  if {![dict exists $corner_rules $name]} {
    fail "no corner $name, expected one of [dict keys $corner_rules]"
  }
}
foreach name $limit_corners {
  if {$name ni $corners} {
    fail "insertion and skew are to be held at $name, which is not timed"
  }
}
# The flow's files lie beside the database, one per rule set. CLOCK_SPEF_DIR names a folder of other files
# instead, one per corner (<corner>.spef), such as a sign-off run's parasitics.
if {$parasitics eq "extracted"} {
  set spef_files [dict create]
  foreach name $corners {
    if {$spef_dir ne ""} {
      set spef_file $spef_dir/$name.spef
    } else {
      set spef_file [file rootname $database]_[dict get $corner_rules $name].spef
    }
    if {![file exists $spef_file] || [file size $spef_file] == 0} {
      fail "no parasitics $spef_file for $name"
    }
    dict set spef_files $name $spef_file
  }
}

# Each corner is timed in a session of its own, so that no library or
# parasitics of another corner are loaded beside it.
if {[llength $corners] > 1 && ![info exists ::env(CLOCK_CORNER)]} {
  set script_file [file normalize [info script]]
  set failed {}
  foreach name $corners {
    set ::env(CLOCK_CORNER) $name
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $script_file >@ stdout 2>@ stderr}]} {
      lappend failed $name
    }
  }
  set spef_note [expr {$spef_dir eq "" ? "" : " from $spef_dir"}]
  if {[llength $failed] > 0} {
    puts stderr "clock_insertion: FAIL at [join $failed {, }]$spef_note"
    exit 1
  }
  puts "clock_insertion: PASS on $parasitics parasitics$spef_note at [join $corners {, }]"
  exit 0
}
set corner [setting CLOCK_CORNER [lindex $corners 0]]
if {$corner ni $corners} {
  fail "no corner $corner, expected one of $corners"
}

# DESIGN
# The SRAMs have a typical view only, which serves every corner.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  set views [glob -nocomplain $::env(VIEWS)/$macro*.lib]
  if {[llength $views] != 1} {
    fail "expected one Liberty view of $macro in $::env(VIEWS)"
  }
  read_liberty [lindex $views 0]
}
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# PARASITICS
# Placement estimates serve the trial tree alone. A routed database is timed
# on its extracted files only.
if {$parasitics eq "estimated"} {
  if {$routed} {
    fail "$database is routed, so it is timed on extracted parasitics (CLOCK_PARASITICS=extracted)"
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
  set source "estimated from placement, trial tree only"
} else {
  if {!$routed} {
    fail "$database has no routed wires to go with [dict get $spef_files $corner]"
  }
  read_spef [dict get $spef_files $corner]
  set source "extracted, [dict get $spef_files $corner]"
}
puts "corner   $corner, parasitics $source"

# A clock net that the file leaves out would be timed without wires
if {$parasitics eq "extracted"} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "no count of unannotated drivers"
  }
  set listed 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    incr listed
    set driver [get_pins -quiet [string map {\\ {}} $pin_name]]
    if {[llength $driver] != 1} {
      set driver [get_ports -quiet [string map {\\ {}} $pin_name]]
    }
    if {[llength $driver] != 1} {
      fail "unannotated driver $pin_name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0 || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[llength [get_property $load clocks]] > 0} {
        fail "clock net of $pin_name has no parasitics in [dict get $spef_files $corner]"
      }
    }
  }
  if {$listed != $count} {
    fail "$count unannotated drivers counted but $listed listed"
  }
}

# SINKS
# Register clock pins of each clock. The SRAM clock pins count as register
# clock pins, and every macro pin that a clock reaches must be one of them.
set macro_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_names [string map {\\ {}} [$inst getName]] 1
  }
}

proc is_macro_pin {pin} {
  global macro_names
  return [dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]
}

proc clock_sinks {clock_name} {
  return [get_pins -quiet [all_registers -clock $clock_name -clock_pins]]
}

set clocked_pins [dict create]
foreach clock_name {clk axil_clk} {
  foreach pin [clock_sinks $clock_name] {
    dict set clocked_pins [get_full_name $pin] 1
  }
}
set macro_clock_pins 0
dict for {name -} $macro_names {
  set found 0
  foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "direction == input"] {
    if {![get_property $pin is_register_clock] && [llength [get_property $pin clocks]] == 0} {
      continue
    }
    if {![dict exists $clocked_pins [get_full_name $pin]]} {
      fail "macro clock pin [get_full_name $pin] is no sink of either clock"
    }
    incr found
  }
  if {$found == 0} {
    fail "macro $name has no clock pin among the sinks"
  }
  incr macro_clock_pins $found
}
puts "macros   [dict size $macro_names] with $macro_clock_pins clock pins, all among the sinks"

# SPARE FLOPS
# A revision with spare cells gives its island list as SPARE_ISLANDS. Every
# spare flop must be a sink of its island's clock and of no other.
set island_file [setting SPARE_ISLANDS ""]
if {$island_file ne ""} {
  if {![file exists $island_file]} {
    fail "no island list $island_file"
  }
  set island_clock [dict create]
  set handle [open $island_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^island (\d+) \S+ \S+ \S+ (\S+)$} $line -> index clock]} {
      dict set island_clock $index $clock
    } elseif {[string trim $line] ne "" && ![string match "#*" [string trim $line]]} {
      fail "unread line in $island_file: $line"
    }
  }
  close $handle

  set sink_clocks [dict create]
  foreach clock_name {clk axil_clk} {
    foreach pin [clock_sinks $clock_name] {
      dict lappend sink_clocks [get_full_name $pin] $clock_name
    }
  }
  set spare_pins [dict create clk {} axil_clk {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(\d+)_\d+$} [$inst getName] -> index] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    if {![dict exists $island_clock $index]} {
      fail "spare flop [$inst getName] belongs to no island of $island_file"
    }
    set want [dict get $island_clock $index]
    set pin_name "[$inst getName]/CLK"
    set have [expr {[dict exists $sink_clocks $pin_name] ? [dict get $sink_clocks $pin_name] : {}}]
    if {$have ne [list $want]} {
      fail "spare flop [$inst getName] is a sink of '[join $have {, }]', not of its island's clock $want alone"
    }
    dict lappend spare_pins $want [get_pins $pin_name]
  }
  if {[llength [concat {*}[dict values $spare_pins]]] == 0} {
    fail "no spare flop in $database"
  }
  foreach clock_name {clk axil_clk} {
    set arrivals {}
    foreach pin [dict get $spare_pins $clock_name] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no clock arrival at spare flop pin [get_full_name $pin]"
      }
      lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
      puts [format "spares   %-8s no spare flops" $clock_name]
      continue
    }
    puts [format "spares   %-8s %d spare flops among the sinks, arriving %.3f to %.3f ns" $clock_name \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# CLOCK PATHS
# The path from the clock port to a sink, walked back through each driver's
# clock input. Each pin shows its latest rising and falling arrival, since
# the trunk's inverters change the edge from stage to stage.
proc path_line {pin} {
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  return [format "           %7.3f r %7.3f f  %s (%s)" [get_property $pin arrival_max_rise] \
    [get_property $pin arrival_max_fall] [get_full_name $pin] $cell]
}

proc clock_path {sink} {
  set lines {}
  set pin $sink
  while {1} {
    lappend lines [path_line $pin]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] == 1} {
        lappend lines "                              port [get_full_name $port]"
      } else {
        lappend lines "                              no single driver of [get_full_name $net]"
      }
      break
    }
    lappend lines [path_line $driver]
    set pin ""
    foreach input [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"] {
      if {[llength [get_property $input clocks]] > 0} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      lappend lines "                              no clock input of [get_full_name $driver]"
      break
    }
  }
  return [lreverse $lines]
}

# FIGURES
set figures [dict create]
set failures {}
foreach clock_name {clk axil_clk} {
  if {[llength [get_clocks -quiet $clock_name]] == 0} {
    fail "the constraints define no clock $clock_name"
  }
  set sinks [clock_sinks $clock_name]
  if {[llength $sinks] == 0} {
    fail "$clock_name reaches no clock pin"
  }
  set arrivals {}
  set total 0.0
  set macro_pins 0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
    }
    if {[is_macro_pin $pin]} {
      incr macro_pins
    }
    lappend arrivals [list $arrival $pin]
    set total [expr {$total + $arrival}]
  }
  set arrivals [lsort -real -decreasing -index 0 $arrivals]
  lassign [lindex $arrivals 0] insertion latest_pin
  lassign [lindex $arrivals end] earliest earliest_pin
  set mean [expr {$total / [llength $sinks]}]
  set skew [expr {$insertion - $earliest}]
  dict set figures $clock_name insertion $insertion
  puts [format "%-8s %6d sinks (%d macro pins)  insertion %.3f ns  earliest %.3f ns  mean %.3f ns  skew %.3f ns" \
    $clock_name [llength $sinks] $macro_pins $insertion $earliest $mean $skew]
  puts "         latest   [get_full_name $latest_pin]"
  puts "         earliest [get_full_name $earliest_pin]"
  puts "         latest five"
  foreach entry [lrange $arrivals 0 4] {
    lassign $entry arrival pin
    puts [format "           %7.3f  %s" $arrival [get_full_name $pin]]
  }
  puts "         path to the latest"
  puts [join [clock_path $latest_pin] \n]
  if {$corner in $limit_corners} {
    if {$insertion > $insertion_limit} {
      lappend failures [format "%s insertion %.3f ns over %.3f ns" $clock_name $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s skew %.3f ns over %.3f ns" $clock_name $skew $skew_limit]
    }
  }
}

# The AXI4-Lite tree is balanced to the core tree, since the crossings
# between the two clocks are timed paths
set balance [expr {[dict get $figures axil_clk insertion] - [dict get $figures clk insertion]}]
puts [format "balance  axil_clk insertion less clk insertion %+.3f ns" $balance]
if {abs($balance) > $balance_limit} {
  lappend failures [format "axil_clk and clk insertions differ by %.3f ns, over %.3f ns" [expr {abs($balance)}] \
    $balance_limit]
}

# CLOCK GATES
# With CLOCK_GATES=1 every clock gate is listed with its place, the register
# clock pins behind its GCLK, the load and slew on GCLK and the latest arrival
# at those pins. The load (pF) and slew (ns) are held to GATE_LOAD_MAX and
# GATE_SLEW_MAX at every corner timed.
set gate_check [setting CLOCK_GATES 0]
if {$gate_check ni {0 1}} {
  fail "CLOCK_GATES is $gate_check, expected 0 or 1"
}
if {$gate_check} {
  set gate_load_limit [setting GATE_LOAD_MAX 0.08]
  set gate_slew_limit [setting GATE_SLEW_MAX 0.5]
  foreach {name value} [list GATE_LOAD_MAX $gate_load_limit GATE_SLEW_MAX $gate_slew_limit] {
    if {![string is double -strict $value] || $value <= 0} {
      fail "$name is '$value', expected a positive number"
    }
  }

  set sink_clocks [dict create]
  foreach clock_name {clk axil_clk} {
    foreach pin [clock_sinks $clock_name] {
      dict lappend sink_clocks [get_full_name $pin] $clock_name
    }
  }
  set db_insts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set db_insts [string map {\\ {}} [$inst getName]] $inst
  }
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  proc box_centre {box} {
    global micron
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
  }

  # The register clock pins behind a net, through clock buffers, inverters
  # and further gates. Antenna diodes are left out, and any other load is
  # returned as such.
  proc pins_behind {net depth} {
    global sink_clocks
    set sinks {}
    set others {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set name [get_full_name $load]
      if {[dict exists $sink_clocks $name]} {
        lappend sinks $name
        continue
      }
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[regexp {__diode_} $master]} {
        continue
      }
      set through [expr {[regexp {__(clkbuf|buf|bufbuf|clkinv|clkinvlp|inv|bufinv|clkdlybuf4s\d+|dlygate4sd\d)_} $master] ||
        ([regexp {dlclkp} $master] && [get_property $load lib_pin_name] eq "CLK")}]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      if {!$through || [llength $outputs] != 1 || $depth >= 64} {
        lappend others "$name ($master)"
        continue
      }
      set output_net [get_nets -quiet -of_objects $outputs]
      if {[llength $output_net] == 0} {
        lappend others "$name ($master) drives no net"
        continue
      }
      lassign [pins_behind $output_net [expr {$depth + 1}]] more_sinks more_others
      lappend sinks {*}$more_sinks
      lappend others {*}$more_others
    }
    return [list $sinks $others]
  }

  set gate_cells [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name =~ *dlclkp*" *] {get_full_name $cell}]]
  if {[llength $gate_cells] == 0} {
    fail "CLOCK_GATES is set, but $database holds no clock gate"
  }
  set gate_counts [dict create clk 0 axil_clk 0]
  set gate_lines {}
  set gated_pins [dict create]
  set load_misses {}
  set slew_misses {}
  set worst_load {-1 ""}
  set worst_slew {-1 ""}
  foreach name $gate_cells {
    set clock_pin [get_pins -quiet $name/CLK]
    set output [get_pins -quiet $name/GCLK]
    if {[llength $clock_pin] != 1 || [llength $output] != 1} {
      fail "clock gate $name has no CLK or GCLK pin"
    }
    set gate_clocks [lmap clock [get_property $clock_pin clocks] {get_full_name $clock}]
    if {[llength $gate_clocks] != 1 || ![dict exists $gate_counts [lindex $gate_clocks 0]]} {
      fail "clock gate $name is clocked by '[join $gate_clocks {, }]', not by clk or axil_clk alone"
    }
    dict incr gate_counts [lindex $gate_clocks 0]
    if {![dict exists $db_insts $name]} {
      fail "clock gate $name is not in the database"
    }
    lassign [box_centre [[dict get $db_insts $name] getBBox]] x y

    set net [get_nets -quiet -of_objects $output]
    if {[llength $net] == 0} {
      fail "clock gate $name drives no net from GCLK"
    }
    lassign [pins_behind $net 0] sinks others
    if {[llength $others] > 0} {
      fail "GCLK of clock gate $name reaches [lindex $others 0], which is no register clock pin or clock buffer"
    }
    if {[llength $sinks] == 0} {
      lappend failures "clock gate $name drives no register clock pin"
    }
    set latest ""
    foreach pin_name $sinks {
      dict set gated_pins $pin_name $name
      set arrival [get_property [get_pins $pin_name] arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        fail "no clock arrival at $pin_name behind clock gate $name"
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }

    set load [get_property $net capacitance]
    set pin_load [get_property $net pin_capacitance]
    set wire_load [get_property $net wire_capacitance]
    set slew [get_property $output slew_max]
    foreach {figure value} [list load $load "pin load" $pin_load "wire load" $wire_load slew $slew] {
      if {![string is double -strict $value] || $value < 0 || $value > 1e6} {
        fail "no $figure at GCLK of clock gate $name ($value)"
      }
    }
    if {$slew <= 0 || ([llength $sinks] > 0 && $pin_load <= 0)} {
      fail "no slew or pin load at GCLK of clock gate $name (slew $slew ns, pins $pin_load pF)"
    }
    if {$load > $gate_load_limit} {
      lappend load_misses [list $load $name]
    }
    if {$slew > $gate_slew_limit} {
      lappend slew_misses [list $slew $name]
    }
    if {$load > [lindex $worst_load 0]} {
      set worst_load [list $load $name]
    }
    if {$slew > [lindex $worst_slew 0]} {
      set worst_slew [list $slew $name]
    }
    set master [regsub {^sky130_fd_sc_hd__} [get_property [get_cells $name] ref_name] {}]
    lappend gate_lines [format "gate     %-20s %-10s at (%7.2f, %7.2f)  sinks %4d  load %.4f pF (pins %.4f, wire %.4f)  slew %.3f ns  latest %s" \
      $name $master $x $y [llength $sinks] $load $pin_load $wire_load $slew \
      [expr {$latest eq "" ? "none" : [format "%.3f ns" $latest]}]]
  }
  puts "gates    [llength $gate_cells] clock gates, clk [dict get $gate_counts clk], axil_clk [dict get $gate_counts axil_clk]"
  puts [format "gates    worst load %.4f pF at %s (limit %.4f pF), worst slew %.3f ns at %s (limit %.3f ns)" \
    {*}$worst_load $gate_load_limit {*}$worst_slew $gate_slew_limit]
  puts [join $gate_lines \n]
  foreach {kind misses limit unit digits} [list load $load_misses $gate_load_limit pF 4 slew $slew_misses $gate_slew_limit ns 3] {
    if {[llength $misses] > 0} {
      lassign [lindex [lsort -real -decreasing -index 0 $misses] 0] value name
      lappend failures [format "%d clock gates with a GCLK %s over %.${digits}f %s, the worst %s at %.${digits}f %s" \
        [llength $misses] $kind $limit $unit $name $value $unit]
    }
  }

  # ZONES
  # The tree stage's three zones by y: north from the north bank row's lower
  # edge plus the halo, south up to the south bank row's upper edge less the
  # halo, and the middle band between. Macro clock pins count where they are,
  # other sinks at their cell's centre.
  set zone_halo 15.0
  set bank_edges [dict create]
  dict for {name -} $macro_names {
    if {[regexp {bank\[(\d+)\]} $name -> index] && $index in {0 1} &&
        [[[dict get $db_insts $name] getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
      dict set bank_edges $index [[dict get $db_insts $name] getBBox]
    }
  }
  if {[dict size $bank_edges] != 2} {
    fail "no prior banks 0 and 1 to set the zones by"
  }
  set north_edge [expr {double([[dict get $bank_edges 1] yMin]) / $micron + $zone_halo}]
  set south_edge [expr {double([[dict get $bank_edges 0] yMax]) / $micron - $zone_halo}]
  set zone_counts [dict create]
  foreach zone {north middle south} {
    dict set zone_counts $zone {0 0}
  }
  foreach pin [clock_sinks clk] {
    set pin_name [get_full_name $pin]
    if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name terminal] || ![dict exists $db_insts $inst_name]} {
      fail "sink $pin_name is not in the database"
    }
    set inst [dict get $db_insts $inst_name]
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm $terminal]
      if {$iterm eq "NULL"} {
        fail "sink $pin_name is not in the database"
      }
      lassign [box_centre [$iterm getBBox]] x y
    } else {
      lassign [box_centre [$inst getBBox]] x y
    }
    set zone [expr {$y >= $north_edge ? "north" : ($y <= $south_edge ? "south" : "middle")}]
    lassign [dict get $zone_counts $zone] gated ungated
    if {[dict exists $gated_pins $pin_name]} {
      incr gated
    } else {
      incr ungated
    }
    dict set zone_counts $zone [list $gated $ungated]
  }
  puts [format "zones    by y as in the tree stage: north from %.2f um, south up to %.2f um, the middle band between" \
    $north_edge $south_edge]
  set total_gated 0
  set total_ungated 0
  foreach zone {north middle south} {
    lassign [dict get $zone_counts $zone] gated ungated
    puts [format "zone     %-8s %5d sinks of clk, %5d gated, %5d ungated" $zone [expr {$gated + $ungated}] $gated $ungated]
    incr total_gated $gated
    incr total_ungated $ungated
  }
  puts [format "zone     %-8s %5d sinks of clk, %5d gated, %5d ungated" all [expr {$total_gated + $total_ungated}] \
    $total_gated $total_ungated]
}

if {$corner in $limit_corners} {
  set checked "insertion <= $insertion_limit ns, skew <= $skew_limit ns, balance <= $balance_limit ns"
} else {
  set checked "balance <= $balance_limit ns; insertion and skew are held at [join $limit_corners {, }]"
}
if {$gate_check} {
  append checked ", gate load <= $gate_load_limit pF, gate slew <= $gate_slew_limit ns"
}
set spef_note [expr {$spef_dir eq "" ? "" : " on [dict get $spef_files $corner]"}]
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts stderr "clock_insertion: FAIL: $corner$spef_note, $failure"
  }
  exit 1
}
puts "clock_insertion: PASS at $corner$spef_note ($checked)"
exit 0
