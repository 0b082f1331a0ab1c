source [file join [file dirname [info script]] .. fast scan_replace.tcl]

# GATE TEST ENABLES
# Synthesis ties the test enable of the gates that it infers low. Each is joined to scan_en here, so that every
# gate stands open in shift and the chains shift through the gated registers.
set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]
set joined 0
foreach inst [$block getInsts] {
  if {![string match *sdlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  if {[$test_pin getNet] ne $enable_net} {
    $test_pin disconnect
    $test_pin connect $enable_net
    incr joined
  }
}
puts "scan: $joined clock gates get scan_en as test enable"
save_stage 3_scan
