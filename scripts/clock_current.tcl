# SETTINGS
# Environment variables override the database, the parasitics, the nets and the report.
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts stderr "clock_current: FAIL: $message"
  exit 1
}

foreach name {FLOW_BUILD SDC_FUNC VIEWS PLATFORM_DIR PDK_ROOT} {
  if {![info exists ::env($name)]} {
    fail "environment variable $name is not set"
  }
}
set database [setting CLOCK_CURRENT_DB $::env(FLOW_BUILD)/final.odb]
set report_file [setting CLOCK_CURRENT_REPORT $::env(FLOW_BUILD)/clock_current.rpt]
set tech_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
if {![file exists $database]} {
  fail "no database $database"
}

# Every corner is timed on the largest extracted capacitance, since the
# charge of an edge grows with it. The fast corner is taken hot as well as
# cold, because a large load rises faster there at 100 C and the limits
# hold at 90 C. The supply of each corner is in its name.
set rules [setting CLOCK_CURRENT_RULES max]
set spef_file [file rootname $database]_$rules.spef
if {![file exists $spef_file] || [file size $spef_file] == 0} {
  fail "no parasitics $spef_file"
}
set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 ff_100C_1v95}

# LIMITS
# ACCURRENTDENSITY RMS of each routing layer in mA/um, and DCCURRENTDENSITY
# AVERAGE of each routing layer in mA/um and of each cut layer in mA a cut
proc read_limits {file_name} {
  set limits [dict create]
  set layer ""
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    set line [string trim [lindex [split $line #] 0]]
    if {[regexp {^LAYER\s+(\S+)$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s+(\S+)$} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {[regexp {^(AC|DC)CURRENTDENSITY\s+(\S+)(.*)$} $line -> kind measure rest]} {
      if {$layer eq "" || ![regexp {^\s+([0-9.eE+-]+)\s*;$} $rest -> value] || ![string is double -strict $value]} {
        close $channel
        fail "unparsed current density in $file_name: '$line'"
      }
      dict set limits $layer [string tolower "$kind$measure"] $value
    }
  }
  close $channel
  return $limits
}

set limits [read_limits $tech_lef]
foreach layer {met1 met2 met3 met4} {
  if {![dict exists $limits $layer acrms]} {
    fail "$tech_lef gives no ACCURRENTDENSITY RMS for $layer"
  }
}

# CORNER SESSIONS
# Each corner is timed in a session of its own, which prints its part of the
# report as lines that start with "|".
if {![info exists ::env(CLOCK_CURRENT_CORNER)]} {
  file delete -force $report_file
  set script_file [file normalize [info script]]
  set sections {}
  set failed {}
  set over {}
  foreach corner $corners {
    set ::env(CLOCK_CURRENT_CORNER) $corner
    set status 0
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $script_file 2>@ stderr} output options]} {
      set code [dict get $options -errorcode]
      set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : -1}]
    }
    set lines {}
    set done 0
    foreach line [split $output \n] {
      if {[string index $line 0] eq "|"} {
        lappend lines [string range $line 1 end]
      } elseif {[regexp {^clock_current: done } $line]} {
        set done 1
      } else {
        puts $line
      }
    }
    if {!$done || ($status != 0 && $status != 2)} {
      lappend failed $corner
    } elseif {$status == 2} {
      lappend over $corner
    }
    lappend sections [join $lines \n]
  }
  if {[llength $failed] > 0} {
    fail "no result at [join [lsort -unique $failed] {, }]"
  }
  set report [open $report_file w]
  puts $report "database    $database"
  puts $report "parasitics  $spef_file at every corner"
  puts $report "limits      $tech_lef"
  puts $report [join $sections \n\n]
  if {[llength $over] > 0} {
    puts $report "\nclock_current: FAIL: segments over the limit at [join $over {, }]"
  } else {
    puts $report "\nclock_current: PASS at [join $corners {, }]"
  }
  close $report
  puts [exec cat $report_file]
  if {[llength $over] > 0} {
    puts stderr "clock_current: FAIL: segments over the limit at [join $over {, }]"
    exit 1
  }
  exit 0
}

set corner $::env(CLOCK_CURRENT_CORNER)
if {[lsearch -exact $corners $corner] < 0 || ![regexp {_(\d)v(\d\d)$} $corner -> volts hundredths]} {
  fail "no corner $corner, expected one of $corners"
}
set supply [expr {$volts + $hundredths / 100.0}]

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
read_spef $spef_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[llength [get_clocks -quiet clk]] != 1} {
  fail "the constraints define no clock clk"
}
set period [get_property [get_clocks clk] period]
set frequency [expr {1.0e9 / $period}]

# NETS
# The trunk and rib nets as the tree stage names them, with the clock port's
# own net ahead of the first trunk stage
proc kind_of {name} {
  if {[regexp {^clock_rib_\d+_net(_a)?$} $name]} {
    return rib
  }
  return trunk
}

if {[info exists ::env(CLOCK_CURRENT_NETS)]} {
  set net_names $::env(CLOCK_CURRENT_NETS)
} else {
  set net_names [list [[[$block findBTerm clk] getNet] getName]]
  foreach net [$block getNets] {
    if {[regexp {^clock_(trunk|rib)_\d+_net(_a)?$} [$net getName]]} {
      lappend net_names [$net getName]
    }
  }
}
set counts [dict create trunk 0 rib 0]
foreach name $net_names {
  if {[$block findNet $name] eq "NULL"} {
    fail "no net $name in $database"
  }
  dict incr counts [kind_of $name]
}
dict for {kind count} $counts {
  if {$count == 0} {
    fail "no $kind net in $database"
  }
}

# Paths of the routed wires, ordered from each driver. The order is kept in
# this session only and never written back.
odb::orderWires $block

# DRIVERS
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      return [list [get_pins $name] $name [[[$iterm getInst] getMaster] getName] $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list [get_ports [$bterm getName]] [$bterm getName] port $bterm]
    }
  }
  fail "net [$net getName] has no driver"
}

proc checked_slew {object name property} {
  set slew [get_property $object $property]
  if {![string is double -strict $slew] || $slew <= 0.0 || $slew > 1e6} {
    fail "no $property at $name"
  }
  return $slew
}

# WIRE TREE
# Each segment carries the charge of the wire and the pins behind it. The
# extracted wire capacitance is shared among the segments in proportion to
# their capacitance by the technology LEF's area and edge values.
proc segment_capacitance {layer width length} {
  return [expr {$length * ([$layer getCapacitance] * $width + 2.0 * [$layer getEdgeCapacitance])}]
}

proc cut_count {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set cuts 0
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      incr cuts
      set cut_layer [$layer getName]
    }
  }
  if {$cuts == 0} {
    fail "via [$via getName] has no cut"
  }
  return [list $cut_layer $cuts]
}

proc pin_capacitance {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set port [get_property [get_pins $name] liberty_port]
  if {$port eq "" || $port eq "NULL"} {
    fail "pin $name has no Liberty port"
  }
  return [get_property $port capacitance]
}

proc wire_tree {net driver_term} {
  global dbu
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "net [$net getName] has no routed wire"
  }
  if {[$net isDisconnected]} {
    fail "net [$net getName] is not connected by its wire"
  }
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  set edges {}
  set places [dict create]
  set pins [dict create]
  set reached [dict create]
  set root ""
  while {[$iterator getNextPath $path]} {
    set point [$path cget -point]
    set start [$path cget -junction_id]
    if {[$path cget -is_short]} {
      set start [$path cget -short_junction]
    }
    if {$root eq ""} {
      set root $start
      dict set places $root [list [$point getX] [$point getY]]
      set term [expr {[$path cget -iterm] ne "NULL" ? [$path cget -iterm] : [$path cget -bterm]}]
      if {$term ne $driver_term} {
        fail "the wire of [$net getName] does not start at its driver"
      }
    } elseif {![$path cget -is_branch] && ![$path cget -is_short]} {
      fail "the wire of [$net getName] has a second start"
    }
    if {![dict exists $places $start]} {
      fail "the wire of [$net getName] branches from an unknown point"
    }
    set previous $start
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set node [$path_shape cget -junction_id]
      set point [$path_shape cget -point]
      dict set places $node [list [$point getX] [$point getY]]
      if {[$shape isVia]} {
        lassign [cut_count $shape] cut_layer cuts
        lappend edges [list $previous $node via $cut_layer $cuts 0.0 0.0]
      } else {
        lassign [dict get $places $previous] x1 y1
        lassign [dict get $places $node] x2 y2
        set dx [expr {([$shape xMax] - [$shape xMin]) / double($dbu)}]
        set dy [expr {([$shape yMax] - [$shape yMin]) / double($dbu)}]
        if {$y1 == $y2 && $x1 != $x2} {
          set width $dy
        } elseif {$x1 == $x2 && $y1 != $y2} {
          set width $dx
        } else {
          set width [expr {min($dx, $dy)}]
        }
        set length [expr {(abs($x2 - $x1) + abs($y2 - $y1)) / double($dbu)}]
        lappend edges [list $previous $node segment [[$shape getTechLayer] getName] $width $length \
          [segment_capacitance [$shape getTechLayer] $width $length]]
      }
      # A pin met twice along a path counts where the wire first reaches it
      set iterm [$path_shape cget -iterm]
      if {$iterm ne "NULL" && ![dict exists $reached $iterm]} {
        dict lappend pins $node $iterm
        dict set reached $iterm 1
      }
      set previous $node
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ![dict exists $reached $iterm]} {
      fail "the wire of [$net getName] does not reach [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [list $root $edges $pins]
}

# Pin and wire capacitance behind each edge of the tree, summed from the
# leaves so that a long branch needs no recursion
proc downstream {name root edges pins wire_total total} {
  set children [dict create]
  set incoming [dict create]
  set index 0
  set model_total 0.0
  foreach edge $edges {
    lassign $edge from to
    if {[dict exists $incoming $to] || $to == $root} {
      fail "the wire of $name is no tree at point $to"
    }
    dict set incoming $to $index
    dict lappend children $from $to
    set model_total [expr {$model_total + [lindex $edge 6]}]
    incr index
  }
  set scale [expr {$model_total > 0.0 ? $wire_total / $model_total : 0.0}]
  set order {}
  set stack [list $root]
  while {[llength $stack] > 0} {
    set node [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    lappend order $node
    if {[dict exists $children $node]} {
      lappend stack {*}[dict get $children $node]
    }
  }
  if {[llength $order] != [llength $edges] + 1} {
    fail "the wire of $name has [llength $edges] edges but reaches [expr {[llength $order] - 1}] points"
  }
  set behind [dict create]
  foreach node [lreverse $order] {
    set load 0.0
    if {[dict exists $pins $node]} {
      foreach iterm [dict get $pins $node] {
        set load [expr {$load + [pin_capacitance $iterm]}]
      }
    }
    if {[dict exists $children $node]} {
      foreach child [dict get $children $node] {
        set load [expr {$load + [dict get $behind $child]}]
      }
    }
    if {$node != $root} {
      set load [expr {$load + [lindex $edges [dict get $incoming $node] 6] * $scale}]
    }
    dict set behind $node $load
  }
  if {abs([dict get $behind $root] - $total) > 1e-3 * $total} {
    fail "the wire tree of $name sums to [dict get $behind $root] pF, the timer gives $total pF"
  }
  return [lmap edge $edges {dict get $behind [lindex $edge 1]}]
}

# SEGMENTS
# A segment is held to its layer's RMS limit. A via has an average limit
# only, and the current of a clock net averages to nothing, so each cut is
# held to it with the rectified average 2 C V f, which gives no credit for
# the reversal.
set worst [dict create]
set drivers [dict create]
set over {}
set segment_count 0
set via_count 0
set sta_corner [sta::cmd_corner]
foreach name $net_names {
  set net [$block findNet $name]
  set kind [kind_of $name]
  lassign [driver_of $net] driver driver_name driver_cell driver_term
  if {[lsearch -exact [lmap clock [get_property $driver clocks] {get_name $clock}] clk] < 0} {
    fail "net $name carries no clk"
  }
  set rise [checked_slew $driver $driver_name slew_max_rise]
  set fall [checked_slew $driver $driver_name slew_max_fall]
  set driver_input ""
  if {$driver_cell ne "port"} {
    set input_name [[$driver_term getInst] getName]/A
    set input_pin [get_pins $input_name]
    set driver_input [format ", input slews %.3f and %.3f ns" [checked_slew $input_pin $input_name slew_max_rise] \
      [checked_slew $input_pin $input_name slew_max_fall]]
  }
  dict set drivers $name "$driver_cell$driver_input"

  # The timer gives farads here and the Liberty pins picofarads
  set sta_net [get_nets $name]
  set total [expr {[$sta_net capacitance $sta_corner max] * 1e12}]
  set wire_total [expr {[$sta_net wire_capacitance $sta_corner max] * 1e12}]
  if {$wire_total <= 0.0} {
    fail "net $name has no extracted wire capacitance in $spef_file"
  }
  lassign [wire_tree $net $driver_term] root edges pins
  set loads [downstream $name $root $edges $pins $wire_total $total]

  # Each edge moves the charge C V through a segment as a pulse as long as
  # the driver's transition t, which carries (C V)^2 / t of squared current,
  # so I_rms = C V sqrt(f (1 / t_rise + 1 / t_fall)). The factor takes pF
  # to mA.
  set factor [expr {$supply * sqrt($frequency * (1.0 / ($rise * 1e-9) + 1.0 / ($fall * 1e-9))) * 1e-9}]
  foreach edge $edges load $loads {
    lassign $edge -> -> type layer size length
    if {$type eq "segment"} {
      if {![dict exists $limits $layer acrms]} {
        fail "net $name has a segment on $layer, which has no ACCURRENTDENSITY RMS"
      }
      set limit [dict get $limits $layer acrms]
      set current [expr {$load * $factor}]
      set density [expr {$current / $size}]
      set shape [format "%5.2f %7.2f" $size $length]
      incr segment_count
    } else {
      if {![dict exists $limits $layer dcaverage]} {
        fail "net $name has a via on $layer, which has no DCCURRENTDENSITY AVERAGE"
      }
      set limit [dict get $limits $layer dcaverage]
      set current [expr {2.0 * $load * $supply * $frequency * 1e-9}]
      set density [expr {$current / $size}]
      set shape [format "%2d cuts       " $size]
      incr via_count
    }
    set used [expr {$density / $limit}]
    set row [format "%-5s %-20s %-22s %-6s %s %7.4f %6.3f %6.3f %7.3f %7.3f %6.2f %6.1f%%" $kind $name \
      "$driver_name" $layer $shape $load $rise $fall $current $density $limit [expr {100.0 * (1.0 - $used)}]]
    foreach key [list "$type $kind" "$type $kind $layer"] {
      if {![dict exists $worst $key] || $used > [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $used $row]
      }
    }
    if {$used > 1.0} {
      lappend over $row
    }
  }
}

# REPORT
set heading [format "%-5s %-20s %-22s %-6s %-13s %7s %6s %6s %7s %7s %6s %7s" kind net driver layer "width, length" \
  "C (pF)" "rise" "fall" "I (mA)" density limit margin]
puts [format "|corner %s at %.2f V, clk %.3f ns (%.1f MHz): %d trunk and %d rib nets, %d segments, %d vias" \
  $corner $supply $period [expr {$frequency / 1e6}] [dict get $counts trunk] [dict get $counts rib] $segment_count $via_count]
puts "|"
puts "|Segments: I_rms = C V sqrt(f (1/t_rise + 1/t_fall)) with C behind the segment and the driver's slews (ns),"
puts "|density I_rms / width (mA/um) against ACCURRENTDENSITY RMS, width and length in um."
puts "|  $heading"
foreach kind {trunk rib} {
  foreach key [lsort [lsearch -all -inline [dict keys $worst] "segment $kind *"]] {
    puts [format "|  %s" [lindex [dict get $worst $key] 1]]
  }
}
puts "|"
puts "|Vias: rectified average 2 C V f (mA) and its share of one cut against DCCURRENTDENSITY AVERAGE (mA a cut)."
puts "|  $heading"
foreach kind {trunk rib} {
  puts [format "|  %s" [lindex [dict get $worst "via $kind"] 1]]
}
puts "|"
foreach kind {trunk rib} {
  set row [lindex [dict get $worst "segment $kind"] 1]
  puts [format "|Least margin of a %s segment: %s on %s, %s of the limit left (%s)" $kind [lindex $row 1] \
    [lindex $row 3] [lindex $row end] [dict get $drivers [lindex $row 1]]]
}
if {[llength $over] > 0} {
  puts "|"
  puts "|Over the limit:"
  foreach row $over {
    puts "|  $row"
  }
}
puts "clock_current: done $corner, [llength $over] over the limit"
exit [expr {[llength $over] > 0 ? 2 : 0}]
