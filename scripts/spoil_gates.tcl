# SETTINGS
# A spoiled copy of a layout with clock gates and its chain list is written
# to FLOW_BUILD, for the floorplan check or the clock report to fail on.
# SPOIL_CASE names the fault, and the floorplan check's misses that the copy
# must give are written beside it as extended regular expressions.
proc fail {message} {
  puts stderr "spoil_gates: FAIL: $message"
  exit 1
}

foreach name {FLOW_BUILD SPOIL_CASE SPOIL_DB SPOIL_CHAINS} {
  if {![info exists ::env($name)]} {
    fail "environment variable $name is not set"
  }
}
set out_dir $::env(FLOW_BUILD)
set spoil_case $::env(SPOIL_CASE)
foreach file [list $::env(SPOIL_DB) $::env(SPOIL_CHAINS)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}
if {$spoil_case ni {enable nested register chain idle}} {
  fail "no case $spoil_case"
}
file mkdir $out_dir

read_db $::env(SPOIL_DB)
set block [ord::get_db_block]
set chain_lines [split [string trimright [read [open $::env(SPOIL_CHAINS)]] \n] \n]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc pattern_of {text} {
  return [regsub -all {[][\\.$^*+?(){}|]} $text {\\&}]
}

# GATES
# Gates by name, each with the registers on its GCLK net
set gates {}
foreach inst [$block getInsts] {
  if {[regexp {dlclkp} [[$inst getMaster] getName]]} {
    lappend gates [list [plain_name $inst] $inst]
  }
}
set gates [lmap entry [lsort -dictionary -index 0 $gates] {lindex $entry 1}]
if {[llength $gates] < 2} {
  fail "$::env(SPOIL_DB) holds [llength $gates] clock gates"
}

proc registers_on {gate} {
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm SCD] ne "NULL"} {
      lappend registers $inst
    }
  }
  return $registers
}

set first_gate ""
foreach gate $gates {
  if {[llength [registers_on $gate]] >= 2} {
    set first_gate $gate
    break
  }
}
if {$first_gate eq ""} {
  fail "no clock gate drives two scan flops on its own net"
}
set first_name [plain_name $first_gate]

# The logic's tie-low net, which is no spare island's
set tie_net "NULL"
foreach inst [$block getInsts] {
  set output [$inst findITerm LO]
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && ![string match spare_* [$inst getName]] &&
      [$output getNet] ne "NULL"} {
    set tie_net [$output getNet]
    set tie_name [plain_name $inst]
    break
  }
}

set misses {}
switch $spoil_case {
  enable {
    # The first gate's test enable on the tie-low net
    if {$tie_net eq "NULL"} {
      fail "no tie-low net outside the spare islands"
    }
    set pin [$first_gate findITerm SCE]
    $pin disconnect
    $pin connect $tie_net
    lappend misses "clock gate [pattern_of $first_name] takes SCE from [pattern_of $tie_name] LO, not from scan_en$"
    puts "spoil_gates: $first_name takes SCE from $tie_name LO"
  }
  nested {
    # Another gate clocked from the first gate's GCLK
    set second_gate [lindex [lsearch -all -inline -not -exact $gates $first_gate] 0]
    set pin [$second_gate findITerm CLK]
    $pin disconnect
    $pin connect [[$first_gate findITerm GCLK] getNet]
    lappend misses "clock gate [pattern_of $first_name] drives clock gate [pattern_of [plain_name $second_gate]] at CLK from GCLK$"
    puts "spoil_gates: [plain_name $second_gate] clocked from the GCLK of $first_name"
  }
  register {
    # A register behind the first gate with its scan enable on the tie-low net
    if {$tie_net eq "NULL"} {
      fail "no tie-low net outside the spare islands"
    }
    set register [lindex [registers_on $first_gate] 0]
    set pin [$register findITerm SCE]
    $pin disconnect
    $pin connect $tie_net
    lappend misses "register [pattern_of [plain_name $register]] behind clock gate [pattern_of $first_name] is no scan flop on scan_en$"
    puts "spoil_gates: [plain_name $register] takes SCE from $tie_name LO"
  }
  chain {
    # A register behind the first gate dropped from the chain list. Its chain
    # is then one shorter and broken at the flop after it.
    set register [lindex [registers_on $first_gate] 0]
    set line_index [lsearch -exact $chain_lines "  [plain_name $register]"]
    if {$line_index < 0} {
      fail "register [plain_name $register] is in no chain of $::env(SPOIL_CHAINS)"
    }
    set header_index $line_index
    while {$header_index >= 0 && ![regexp {^chain } [lindex $chain_lines $header_index]]} {
      incr header_index -1
    }
    if {![regexp {^(chain \d+ clock \S+ length )(\d+)( .*)$} [lindex $chain_lines $header_index] -> head length tail]} {
      fail "no chain line above [plain_name $register] in $::env(SPOIL_CHAINS)"
    }
    set chain_lines [lreplace $chain_lines $line_index $line_index]
    lset chain_lines $header_index "$head[expr {$length - 1}]$tail"
    lappend misses "register [pattern_of [plain_name $register]] behind clock gate [pattern_of $first_name] lies in no chain of "
    puts "spoil_gates: [plain_name $register] dropped from its chain"
  }
  idle {
    # A copy of the first gate with its enables and clock but no load
    set copy [odb::dbInst_create $block [$first_gate getMaster] spoiled_gate]
    $copy setLocation {*}[$first_gate getLocation]
    $copy setPlacementStatus PLACED
    # The tree's nets are kept from repair, so each is released while the copy joins it
    foreach pin {CLK GATE SCE} {
      set net [[$first_gate findITerm $pin] getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$copy findITerm $pin] connect $net
      $net setDoNotTouch $kept
    }
    [$copy findITerm GCLK] connect [odb::dbNet_create $block spoiled_gate_net]
    lappend misses "clock gate spoiled_gate drives no register$"
    puts "spoil_gates: spoiled_gate copies $first_name and drives nothing"
  }
}

# OUTPUTS
set handle [open $out_dir/chains.txt w]
puts $handle [join $chain_lines \n]
close $handle
set handle [open $out_dir/expected_misses.txt w]
puts $handle [join $misses \n]
close $handle
write_db $out_dir/[file tail $::env(SPOIL_DB)]
puts "spoil_gates: $spoil_case written to $out_dir"
exit 0
