# SETTINGS
# A spoiled copy of a spare revision's placed layout, chain list and island
# list is written to FLOW_BUILD, for the floorplan check to fail on. SPOIL_CASE
# names the fault.
proc fail {message} {
  puts stderr "spoil_spares: FAIL: $message"
  exit 1
}

foreach name {FLOW_BUILD SPOIL_CASE SPOIL_DB SPOIL_CHAINS SPOIL_ISLANDS} {
  if {![info exists ::env($name)]} {
    fail "environment variable $name is not set"
  }
}
set out_dir $::env(FLOW_BUILD)
set spoil_case $::env(SPOIL_CASE)
foreach file [list $::env(SPOIL_DB) $::env(SPOIL_CHAINS) $::env(SPOIL_ISLANDS)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {$spoil_case ni {removed moved chain island clock}} {
  fail "no case $spoil_case"
}
file mkdir $out_dir

read_db $::env(SPOIL_DB)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

set chain_lines [split [string trimright [read [open $::env(SPOIL_CHAINS)]] \n] \n]
set island_lines [split [string trimright [read [open $::env(SPOIL_ISLANDS)]] \n] \n]

# ISLANDS
set islands [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_\d+$} [$inst getName] -> index]} {
    dict lappend islands $index $inst
  }
}
if {[dict size $islands] < 2} {
  fail "$::env(SPOIL_DB) holds [dict size $islands] islands"
}

proc centre_of {insts} {
  set x1 1e18
  set y1 1e18
  set x2 -1e18
  set y2 -1e18
  foreach inst $insts {
    set box [$inst getBBox]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

proc cell_of {inst} {
  return [regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {}]
}

proc island_cell {index cell} {
  global islands
  foreach inst [dict get $islands $index] {
    if {[cell_of $inst] eq $cell} {
      return $inst
    }
  }
  fail "island $index has no $cell"
}

# The islands ordered from the die centre outwards, so that each case spoils
# an island with neighbours on every side
set die [$block getDieArea]
set die_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set die_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set by_distance {}
dict for {index insts} $islands {
  lassign [centre_of $insts] x y
  lappend by_distance [list [expr {hypot($x - $die_x, $y - $die_y)}] $index]
}
set central [lmap entry [lsort -real -index 0 $by_distance] {lindex $entry 1}]

# Chains drop a spare flop by joining its scan input to its loads
proc drop_from_chain {inst} {
  set in_net [[$inst findITerm SCD] getNet]
  set out_net [[$inst findITerm Q] getNet]
  if {$in_net ne "NULL" && $out_net ne "NULL"} {
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    foreach bterm [$out_net getBTerms] {
      $bterm disconnect
      $bterm connect $in_net
    }
  }
}

proc write_chains {names_to_drop moved_to_end} {
  global chain_lines out_dir
  set chains {}
  foreach line $chain_lines {
    if {[regexp {^chain (\d+) clock (\S+) length \d+ in (\S+) out (\S+)$} $line -> index clock in out]} {
      lappend chains [list $index $clock $in $out {}]
    } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
      if {$name ni $names_to_drop} {
        lset chains end 4 [concat [lindex $chains end 4] [list $name]]
      }
    }
  }
  set handle [open $out_dir/chains.txt w]
  foreach chain $chains {
    lassign $chain index clock in out flops
    if {[set position [lsearch -exact $flops $moved_to_end]] >= 0} {
      set flops [concat [lreplace $flops $position $position] [list $moved_to_end]]
    }
    puts $handle "chain $index clock $clock length [llength $flops] in $in out $out"
    foreach name $flops {
      puts $handle "  $name"
    }
  }
  close $handle
}

proc write_islands {dropped} {
  global island_lines out_dir
  set handle [open $out_dir/islands.txt w]
  foreach line $island_lines {
    if {![regexp "^island $dropped " $line]} {
      puts $handle $line
    }
  }
  close $handle
}

# CASES
set dropped_island none
set dropped_flops {}
set last_flop ""
switch $spoil_case {
  removed {
    # An island taken out of the layout and the list, the one whose loss
    # leaves a register farthest from the next island. Taking out an island
    # sends each of its registers to their second nearest.
    set centres [dict create]
    dict for {index insts} $islands {
      dict set centres $index [centre_of $insts]
    }
    set loss [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || ![$master isSequential] || [$inst findITerm CLK] eq "NULL" ||
          [$inst findITerm GCLK] ne "NULL" || [string match spare_* [$inst getName]]} {
        continue
      }
      lassign [centre_of [list $inst]] x y
      set first 1e18
      set second 1e18
      set nearest ""
      dict for {index centre} $centres {
        set distance [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
        if {$distance < $first} {
          set second $first
          set first $distance
          set nearest $index
        } elseif {$distance < $second} {
          set second $distance
        }
      }
      if {![dict exists $loss $nearest] || $second > [dict get $loss $nearest]} {
        dict set loss $nearest $second
      }
    }
    set dropped_island ""
    set farthest 0.0
    dict for {index distance} $loss {
      if {$distance > $farthest} {
        set farthest $distance
        set dropped_island $index
      }
    }
    # 150 um is the wider of the two spacings, so any register beyond it misses
    if {$farthest / $micron <= 150.0} {
      fail [format "no island whose loss leaves a register beyond 150 um (at most %.1f um)" [expr {$farthest / $micron}]]
    }
    foreach inst [dict get $islands $dropped_island] {
      if {[cell_of $inst] eq "sdfxtp_1"} {
        drop_from_chain $inst
        lappend dropped_flops [$inst getName]
      }
    }
    # A dont_touch cell or net cannot be changed, so the mark goes first
    set tie [$block findNet "spare_${dropped_island}_tie"]
    if {$tie ne "NULL"} {
      $tie setDoNotTouch 0
    }
    foreach inst [dict get $islands $dropped_island] {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    if {$tie ne "NULL"} {
      odb::dbNet_destroy $tie
    }
    # The check must find that register as the farthest of its class
    set expected [open $out_dir/expected_misses.txt w]
    puts $expected [format {[0-9]+ (control|other) registers lie farther than 1[05]0 um from every island, the farthest .* at %.1f um from} \
      [expr {$farthest / $micron}]]
    close $expected
    puts [format "spoil_spares: island %s removed, a register is left %.1f um from the next island" \
      $dropped_island [expr {$farthest / $micron}]]
  }
  moved {
    # One island's cells move 200 um and the list stays
    set index [lindex $central 0]
    set shift [expr {round(200.0 * $micron)}]
    lassign [centre_of [dict get $islands $index]] x
    if {$x + $shift > [$die xMax]} {
      set shift [expr {-$shift}]
    }
    foreach inst [dict get $islands $index] {
      set status [$inst getPlacementStatus]
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + $shift}] $y
      $inst setPlacementStatus $status
    }
    puts [format "spoil_spares: island %s moved %.0f um in x" $index [expr {double($shift) / $micron}]]
  }
  chain {
    # The spare flop nearest the die centre goes to the end of its chain
    set last_flop [[island_cell [lindex $central 0] sdfxtp_1] getName]
    puts "spoil_spares: $last_flop moved to the end of its chain"
  }
  island {
    # A mux lost, a gate without dont_touch and another with an untied input
    set index [lindex $central 0]
    set mux [island_cell $index mux2_2]
    set nand [island_cell $index nand2_2]
    set xor [island_cell $index xor2_2]
    set mux_name [$mux getName]
    set tie [$block findNet "spare_${index}_tie"]
    set tie_mark [expr {$tie ne "NULL" && [$tie isDoNotTouch]}]
    if {$tie_mark} {
      $tie setDoNotTouch 0
    }
    $mux setDoNotTouch 0
    odb::dbInst_destroy $mux
    $nand setDoNotTouch 0
    set input [$xor findITerm A]
    $xor setDoNotTouch 0
    $input disconnect
    $input connect [odb::dbNet_create $block "[$xor getName]_A"]
    $xor setDoNotTouch 1
    if {$tie_mark} {
      $tie setDoNotTouch 1
    }
    puts "spoil_spares: island $index lost $mux_name, [$nand getName] its dont_touch and [$xor getName] the tie on A"
  }
  clock {
    # A spare flop of a clk island clocked from axil_clk
    set flop ""
    foreach index $central {
      set candidate [island_cell $index sdfxtp_1]
      set clock_net [[$candidate findITerm CLK] getNet]
      set source $clock_net
      # The flop's clock port, through the buffers of a built tree
      for {set depth 0} {$depth < 64 && $source ne "NULL" && [llength [$source getBTerms]] == 0} {incr depth} {
        set driver ""
        foreach iterm [$source getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
          set source "NULL"
          break
        }
        set source [[$driver findITerm A] getNet]
      }
      if {$source ne "NULL" && [[lindex [$source getBTerms] 0] getName] eq "clk"} {
        set flop $candidate
        break
      }
    }
    if {$flop eq ""} {
      fail "no spare flop on clk"
    }
    set axil_net [[$block findBTerm axil_clk] getNet]
    set clock_pin [$flop findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $axil_net
    puts "spoil_spares: [$flop getName] clocked from axil_clk"
  }
}

# OUTPUTS
write_chains $dropped_flops $last_flop
write_islands $dropped_island
write_db $out_dir/4_place.odb
puts "spoil_spares: $spoil_case written to $out_dir"
exit 0
