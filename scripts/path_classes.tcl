# SETTINGS
# Environment variables name the sign-off folder, the output folder, the two
# corners and the shortened core period of the what-if session (empty for none).
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

proc stop {message} {
  puts stderr "path_classes: FAIL: $message"
  exit 1
}

set script_file [file normalize [info script]]
set signoff_dir [file normalize [setting SIGNOFF_DIR build/signoff/bayadere]]
set out_dir [file normalize [setting PATH_CLASSES_OUT build/path_classes]]
set slow_corner [setting PATH_CLASSES_SLOW ss_100C_1v60]
set fast_corner [setting PATH_CLASSES_FAST ff_n40C_1v95]
set what_if_period [setting PATH_CLASSES_PERIOD 10.8]
# A placed trial is read from its DEF with estimated wires and ideal clocks in place of a sign-off run's data.
set trial_def [setting PATH_CLASSES_DEF ""]
set trial_sdc [setting PATH_CLASSES_SDC ""]

proc session_tag {mode corner period} {
  set tag ${mode}_$corner
  if {$period ne ""} {
    append tag _at_${period}ns
  }
  return $tag
}

# SESSIONS
# Each corner is timed in a session of its own, as in the sign-off run, and
# the sessions run side by side on one thread each.
if {![info exists ::env(PATH_CLASSES_SESSION)]} {
  set sessions [list [list func $slow_corner max ""] [list func $fast_corner min ""] [list shift $fast_corner min ""]]
  if {$what_if_period ne ""} {
    lappend sessions [list func $slow_corner max $what_if_period]
  }
  file mkdir $out_dir

  set running {}
  foreach session $sessions {
    set tag [session_tag {*}[lreplace $session 2 2]]
    file mkdir $out_dir/$tag
    set ::env(PATH_CLASSES_SESSION) $session
    set command [list [info nameofexecutable] -no_init -no_splash -threads 1 -exit $script_file]
    lappend running $tag [open |[concat $command [list >& $out_dir/$tag/session.log]] w]
  }
  unset ::env(PATH_CLASSES_SESSION)

  set failed {}
  foreach {tag channel} $running {
    if {[catch {close $channel}]} {
      lappend failed $tag
    }
  }
  if {[llength $failed] > 0} {
    stop "[join $failed {, }] failed, see session.log in the session's folder"
  }

  # TABLE
  set columns {Class Check Slack Depth Window Start End {Largest stages}}
  set table {}
  foreach session $sessions {
    lassign $session mode corner side period
    set tag [session_tag $mode $corner $period]
    set title "$mode mode at $corner, [expr {$side eq "max" ? "setup" : "hold"}] side"
    if {$period ne ""} {
      append title ", clk period $period ns"
    }
    set rows [list $columns]
    set source [open $out_dir/$tag/classes.tsv]
    gets $source
    while {[gets $source line] >= 0} {
      lassign [split $line \t] class check slack depth window launch capture start end first second third
      set stages [join [lmap stage [list $first $second $third] {
        if {[llength $stage] != 3} continue
        lassign $stage cell instance delay
        format "%s %.2f" $cell $delay
      }] ", "]
      regsub -all {\$_[A-Z0-9_]*_} $start {} start
      regsub -all {\$_[A-Z0-9_]*_} $end {} end
      lappend rows [list $class $check $slack $depth $window $start $end $stages]
    }
    close $source
    set widths [lrepeat [llength $columns] 0]
    foreach row $rows {
      set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    lappend table $title
    foreach row $rows {
      lappend table [string trimright [join [lmap width $widths cell $row { format %-${width}s $cell }] "  "]]
    }
    foreach extra {banks.txt failing.txt} {
      if {[file exists $out_dir/$tag/$extra]} {
        set source [open $out_dir/$tag/$extra]
        lappend table "" {*}[split [string trimright [read $source]] \n]
        close $source
      }
    }
    lappend table ""
  }
  set sink [open $out_dir/table.txt w]
  puts -nonewline $sink [join $table \n]
  close $sink
  puts [join $table \n]
  puts "path_classes: reports in $out_dir"
  exit 0
}

# SIGN-OFF FILES
# The session loads what the sign-off run's own timing script loaded for this
# mode and corner: its libraries, layout, parasitics, constraints and variables.
lassign $::env(PATH_CLASSES_SESSION) mode corner session_side period
set tag [session_tag $mode $corner $period]
set session_dir $out_dir/$tag
file mkdir $session_dir
if {$trial_def ne ""} {
  source [file join [file dirname $script_file] path_classes_trial.tcl]
} else {
set run_dir $signoff_dir/timing/$mode/$corner
foreach file [list $run_dir/sta.tcl $run_dir/sta.tsv] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}

set reader [interp create -safe]
$reader eval { namespace eval ::so {} }
set source [open $run_dir/sta.tcl]
while {[gets $source line] >= 0} {
  if {[regexp {^set ::so::(libs|odb|spef|sdc|vars|root) } $line]} {
    $reader eval $line
  }
}
close $source
foreach name {libs odb spef sdc vars root} {
  if {![$reader eval [list info exists ::so::$name]]} {
    stop "$run_dir/sta.tcl sets no $name"
  }
  set signoff($name) [$reader eval [list set ::so::$name]]
}
interp delete $reader

foreach file [concat $signoff(libs) $signoff(odb) $signoff(spef) $signoff(sdc)] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
foreach file [list $signoff(odb) $signoff(spef)] {
  if {[string first $signoff_dir/ [file normalize $file]] != 0} {
    stop "$file is not in $signoff_dir"
  }
}

# LOAD
proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 DIVIDER $file] 1]
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

foreach library $signoff(libs) {
  read_liberty $library
}
read_db $signoff(odb)
read_parasitics $signoff(spef)

# The port budgets count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
foreach {name value} $signoff(vars) {
  set ::$name $value
  set ::env($name) $value
}
cd $signoff(root)
foreach file $signoff(sdc) {
  source $file
}
cd $session_dir
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The arrival that the constraints asked for froze each net's reduced load
# model, so the parasitics are read again after them.
read_parasitics $signoff(spef)

# AGREEMENT WITH THE SIGN-OFF RUN
# The session must give the worst slacks that the sign-off run wrote, or its
# paths are not the signed-off ones.
set source [open $run_dir/sta.tsv]
set signoff_worst {}
while {[gets $source line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "worst"} {
    dict set signoff_worst [lindex $fields 1] [lindex $fields 2]
  }
}
close $source
foreach side {max min} {
  if {![dict exists $signoff_worst $side]} {
    stop "$run_dir/sta.tsv has no worst $side slack"
  }
  set worst [expr {[sta::worst_slack_cmd $side] * 1e9}]
  if {abs($worst - [dict get $signoff_worst $side]) > 0.0005} {
    stop [format "worst %s slack %.6f ns, sign-off run %s ns" $side $worst [dict get $signoff_worst $side]]
  }
  puts [format "worst %s slack %.6f ns, as in the sign-off run" $side $worst]
}
}

# WHAT-IF PERIOD
# Both clocks are scaled by the same factor, with setup uncertainty at 3% of
# the new period. Port budgets, the reset bound and hold uncertainty keep
# their values, so the session shows what the layout itself would meet.
if {$period ne ""} {
  set factor [expr {$period / [get_property [get_clocks clk] period]}]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set scaled [expr {[get_property $clock period] * $factor}]
    create_clock -name $name -period $scaled [get_ports $name]
    set_clock_uncertainty -setup [expr {0.03 * $scaled}] [get_clocks $name]
    set_propagated_clock [get_clocks $name]
  }
  puts [format "what-if: clk period %.3f ns (factor %.4f)" [get_property [get_clocks clk] period] $factor]
}

# QUERIES
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] $cell
}

proc registers {pattern} {
  global registers
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[dict exists $registers [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    stop "no register matches $pattern"
  }
  return $found
}

proc macro_outputs {pattern port} {
  set found {}
  foreach pin [get_pins -quiet $pattern/$port*] {
    if {[get_property $pin direction] eq "output"} {
      lappend found $pin
    }
  }
  if {[llength $found] == 0} {
    stop "no macro output matches $pattern/$port"
  }
  return $found
}

proc ports {direction patterns} {
  set found {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  if {[llength $found] == 0} {
    stop "no $direction port matches $patterns"
  }
  return $found
}

set prior_macros {u_prior_strip.bank[*].u_sram.u_macro}
set current_macros {u_cur_strip.bank[*].u_sram.u_macro}
set capture [registers {u_prior_strip.bank[*].capture[*]*}]
set rotator [registers u_word_rotator.*]
set kernel [registers {u_cur_strip.kern_data[*]*}]
set array [registers u_sad_array.*]
set sums [registers {u_sad_array.row[*].u_row.sad[*]*}]
set tracker [registers u_min_tracker.*]
set median [registers u_vector_median.*]
set warp [registers u_warp_blend.*]
set sequencer [registers u_sequencer.*]
set async_release [registers {u_core_reset.sync_last* u_axil_reset.sync_last*}]
set sync_release [registers {u_core_reset.hold_last* u_axil_reset.hold_last*}]

# CLASSES
# Label, sides, the mode and side pairs in which finding no path is expected,
# and the path filter. A side of 'session' follows the session.
set in_shift {shift/max shift/min}
set classes [list \
  [list "SRAM read, prior port 1" session $in_shift [list -through [macro_outputs $prior_macros dout1]]] \
  [list "SRAM read, prior port 0" session $in_shift [list -through [macro_outputs $prior_macros dout0]]] \
  [list "SRAM read, current banks" session $in_shift \
     [list -through [concat [macro_outputs $current_macros dout0] [macro_outputs $current_macros dout1]]]] \
  [list "Capture to rotator" session $in_shift [list -from $capture -to $rotator]] \
  [list "Rotator to array rows" session $in_shift [list -from $rotator -to $array]] \
  [list "Kernel to array rows" session $in_shift [list -from $kernel -to $array]] \
  [list "Array internal" session $in_shift [list -from $array -to $array]] \
  [list "Array accumulate" session $in_shift [list -from $array -to $sums]] \
  [list "Minimum tracker" session $in_shift [list -to $tracker]] \
  [list "Vector median" session $in_shift [list -to $median]] \
  [list "Warp and blend" session $in_shift [list -to $warp]] \
  [list "Sequencer" session $in_shift [list -to $sequencer]] \
  [list "West inputs" session $in_shift [list -from [ports input {cur_t*}]]] \
  [list "West outputs" session $in_shift [list -to [ports output {cur_t*}]]] \
  [list "South inputs" session $in_shift [list -from [ports input {prior_t* blend_t*}]]] \
  [list "South outputs" session $in_shift [list -to [ports output {prior_t* blend_t*}]]] \
  [list "North inputs" session $in_shift [list -from [ports input {s_axil_*}]]] \
  [list "North outputs" session $in_shift [list -to [ports output {s_axil_* irq}]]] \
  [list "North scan inputs" session $in_shift [list -from [ports input {scan_in* scan_en test_mode}]]] \
  [list "North scan outputs" session $in_shift [list -to [ports output {scan_out*}]]] \
  [list "clk to axil_clk" session $in_shift [list -from [get_clocks clk] -to [get_clocks axil_clk]]] \
  [list "axil_clk to clk" session $in_shift [list -from [get_clocks axil_clk] -to [get_clocks clk]]] \
  [list "Reset ports" session [concat $in_shift func/min] [list -from [ports input {rst_n axil_rst_n}] -to [all_registers -async_pins]]] \
  [list "Reset release, recovery" max $in_shift [list -from $async_release -to [all_registers -async_pins]]] \
  [list "Reset release, removal" min $in_shift [list -from $async_release -to [all_registers -async_pins]]] \
  [list "Synchronous reset" session $in_shift [list -from $sync_release]] \
  [list "Whole design" session {} {}]]

# PATH REPORT
# The worst path comes first. Its data section starts at the startpoint's own
# pin, and a stage is a cell arc together with the wire that it drives.
proc report_path {side filter} {
  sta::redirect_string_begin
  set failed [catch {
    report_checks -path_delay $side {*}$filter -sort_by_slack -group_path_count 1 \
      -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 4
  } message]
  set text [sta::redirect_string_end]
  if {$failed} {
    stop "report_checks failed: $message"
  }
  return $text
}

proc parse_line {line} {
  set numbers {}
  set words [regexp -all -inline {\S+} $line]
  while {[llength $words] > 0 && [string is double -strict [lindex $words 0]]} {
    lappend numbers [lindex $words 0]
    set words [lrange $words 1 end]
  }
  if {[lindex $words 0] in {^ v}} {
    set words [lrange $words 1 end]
  }
  return [list $numbers [join $words " "]]
}

proc parse_path {text} {
  set lines [split $text \n]
  set at [lsearch -regexp $lines {^Startpoint: }]
  if {$at < 0} {
    stop "no startpoint in the report:\n$text"
  }
  regexp {^Startpoint: (\S+)} [lindex $lines $at] -> start
  set at [lsearch -start $at -regexp $lines {^Endpoint: }]
  regexp {^Endpoint: (\S+)} [lindex $lines $at] -> end
  set at [lsearch -start $at -regexp $lines {^-+$}]
  if {$at < 0} {
    stop "no path table in the report for $start"
  }
  incr at

  # Data section
  set launch ""
  set launch_clock ""
  set started 0
  set stages {}
  set last_instance ""
  set start_pin $start
  set start_is_port 0
  set end_pin $end
  for {} {$at < [llength $lines]} {incr at} {
    set line [lindex $lines $at]
    if {[string trim $line] eq ""} continue
    lassign [parse_line $line] numbers description
    if {$description eq "data arrival time"} break
    if {[llength $numbers] < 2} {
      stop "cannot read the line '$line' in the path from $start"
    }
    set delay [lindex $numbers end-1]
    set time [lindex $numbers end]
    if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $description -> clock edge]} {
      if {$launch eq ""} {
        set launch $time
        set launch_clock "$clock $edge"
      }
    } elseif {$description in {"clock network delay (propagated)" "clock network delay (ideal)"
                               "clock source latency" "input external delay"}} {
    } elseif {[regexp {^(\S+) \((in|out)\)$} $description -> port direction]} {
      if {$port eq $start} {
        set started 1
        set start_is_port 1
      } elseif {$started && [llength $stages] > 0} {
        lset stages end 2 [expr {[lindex $stages end 2] + $delay}]
      }
      if {$direction eq "out"} {
        set end_pin $port
      }
      set last_instance ""
    } elseif {[regexp {^(.*)/([^/]+) \(([^()]+)\)$} $description -> instance pin cell]} {
      if {!$started && $instance eq $start} {
        set started 1
      } elseif {$started && $instance eq $last_instance} {
        lappend stages [list $cell $instance $delay]
        if {[llength $stages] == 1 && !$start_is_port} {
          set start_pin $instance/$pin
        }
      } elseif {$started && [llength $stages] > 0} {
        lset stages end 2 [expr {[lindex $stages end 2] + $delay}]
      }
      if {$started} {
        set last_instance $instance
        set end_pin $instance/$pin
      }
    } else {
      stop "cannot read the line '$line' in the path from $start"
    }
  }
  if {!$started} {
    stop "the path from $start never reaches its startpoint's pin"
  }

  # Required section
  set capture ""
  set capture_clock ""
  set check ""
  set slack ""
  for {incr at} {$at < [llength $lines]} {incr at} {
    set line [lindex $lines $at]
    if {[string trim $line] eq "" || [regexp {^-+$} $line]} continue
    lassign [parse_line $line] numbers description
    set time [lindex $numbers end]
    if {[regexp {^clock (\S+) \((rise|fall) edge\)$} $description -> clock edge]} {
      if {$capture eq ""} {
        set capture $time
        set capture_clock "$clock $edge"
      }
    } elseif {[regexp {^(max|min)_delay$} $description -> kind]} {
      set capture $time
      set capture_clock "${kind}_delay"
      set check "${kind}_delay"
    } elseif {[regexp {^library (setup|hold|recovery|removal) time$} $description -> kind]} {
      set check [expr {$check eq "" ? $kind : "$kind ($check)"}]
    } elseif {[regexp {^clock gating (setup|hold) time$} $description -> kind]} {
      set check "gating $kind"
    } elseif {$description eq "output external delay"} {
      if {$check eq ""} {
        set check "output"
      }
    } elseif {[regexp {^slack \((MET|VIOLATED)\)$} $description]} {
      set slack $time
      break
    } elseif {$description in {"clock network delay (propagated)" "clock network delay (ideal)" "clock source latency"
                               "clock uncertainty" "clock reconvergence pessimism" "data required time"
                               "data arrival time"}
              || [regexp {^(.*)/([^/]+) \(([^()]+)\)$} $description]
              || [regexp {^(\S+) \((in|out)\)$} $description]} {
    } else {
      stop "cannot read the line '$line' in the path from $start"
    }
  }
  if {$slack eq "" || $check eq "" || $capture eq ""} {
    stop "incomplete path report from $start"
  }
  set window [expr {$launch eq "" ? $capture : $capture - $launch}]
  set largest [lrange [lsort -real -decreasing -index 2 $stages] 0 2]
  return [list check $check slack $slack depth [llength $stages] window $window \
            launch [expr {$launch_clock eq "" ? "port" : "$launch_clock $launch"}] capture "$capture_clock $capture" \
            start $start_pin end $end_pin largest $largest]
}

proc short_cell {cell} {
  regsub {^sky130_fd_sc_hd__} $cell {} cell
  regsub {^sky130_(sram_[0-9a-z]+)_.*$} $cell {\1} cell
  return $cell
}

# REPORTS
set table [open $session_dir/classes.tsv w]
puts $table [join {class check slack depth window launch capture start end stage1 stage2 stage3} \t]
set missing {}
foreach class $classes {
  lassign $class label sides optional filter
  if {$sides eq "session"} {
    set sides $session_side
  }
  # Recovery is a setup-side check, and removal is reported in every session.
  if {$sides eq "max" && $session_side eq "min"} continue
  foreach side $sides {
    regsub -all {[^a-z0-9]+} [string tolower $label] _ slug
    set text [report_path $side $filter]
    set sink [open $session_dir/${slug}_$side.rpt w]
    puts -nonewline $sink $text
    close $sink
    if {[string match "*No paths found*" $text]} {
      if {"$mode/$side" ni $optional} {
        lappend missing "$label ($side)"
      }
      puts $table [join [list $label $side "no path" - - - - - - - - -] \t]
      continue
    }
    set path [parse_path $text]
    set worst [lindex [find_timing_paths -path_delay $side {*}$filter -sort_by_slack -group_path_count 1] 0]
    if {abs([$worst slack] * 1e9 - [dict get $path slack]) > 0.0001} {
      stop "the report of $label does not begin with its worst path"
    }
    if {[dict get $path check] eq "output"} {
      dict set path check [expr {$side eq "max" ? "output setup" : "output hold"}]
    }
    set stages [lmap stage [dict get $path largest] {
      lassign $stage cell instance delay
      list [short_cell $cell] $instance [format %.4f $delay]
    }]
    while {[llength $stages] < 3} {
      lappend stages ""
    }
    puts $table [join [concat [list $label [dict get $path check] [format %.3f [dict get $path slack]] \
                                 [dict get $path depth] [format %.2f [dict get $path window]] \
                                 [dict get $path launch] [dict get $path capture] \
                                 [dict get $path start] [dict get $path end]] $stages] \t]
  }
}
close $table
if {[llength $missing] > 0} {
  stop "no path found for [join $missing {, }]"
}

# SRAM READ PORTS
# On the setup side, the worst path of each read port, with the distance from
# its read pin to the register that captures it.
if {$session_side eq "max"} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set sink [open $session_dir/banks.txt w]
  puts $sink "SRAM read ports: worst setup slack, and the distance from the read pin to its capture register"
  foreach macro [lsort [lmap cell [get_cells -filter "ref_name =~ sky130_sram_*" *] { get_full_name $cell }]] {
    foreach port {dout0 dout1} {
      set pins [get_pins -quiet $macro/$port*]
      if {[llength $pins] == 0} {
        stop "$macro has no pins $port"
      }
      set path_end [lindex [find_timing_paths -path_delay max -through $pins -sort_by_slack -group_path_count 1] 0]
      if {$path_end eq ""} {
        stop "no path through $macro/$port"
      }
      set read_pin [get_property [lindex [get_property $path_end points] 0] pin]
      lassign [[sta::sta_to_db_pin $read_pin] getAvgXY] found pin_x pin_y
      lassign [[sta::sta_to_db_inst [[$path_end pin] instance]] getLocation] cell_x cell_y
      set distance [expr {(abs($pin_x - $cell_x) + abs($pin_y - $cell_y)) / double($micron)}]
      puts $sink [format "  %-48s %7.3f ns  %6.0f um  %s" [get_full_name $read_pin] [expr {[$path_end slack] * 1e9}] \
                    $distance [get_full_name [$path_end pin]]]
    }
  }
  close $sink
}

# FAILING ENDPOINTS
# In the what-if session, the setup endpoints below zero slack, counted by unit.
if {$period ne ""} {
  set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set units [dict create]
  set worst_by_unit [dict create]
  foreach path_end $ends {
    set name [get_full_name [$path_end pin]]
    set unit [expr {[regexp {^(u_[a-z_]+)\.} $name -> prefix] ? $prefix : "top"}]
    dict incr units $unit
    if {![dict exists $worst_by_unit $unit] || [$path_end slack] < [dict get $worst_by_unit $unit]} {
      dict set worst_by_unit $unit [$path_end slack]
    }
  }
  set sink [open $session_dir/failing.txt w]
  puts $sink [format "Setup endpoints below zero: %d, total negative slack %.3f ns" \
                [llength $ends] [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
  foreach unit [lsort [dict keys $units]] {
    puts $sink [format "  %-18s %5d endpoints, worst %.3f ns" $unit [dict get $units $unit] \
                  [expr {[dict get $worst_by_unit $unit] * 1e9}]]
  }
  close $sink
}
puts "path_classes: $tag done"
