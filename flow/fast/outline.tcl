source [file join [file dirname [info script]] .. setup.tcl]

# RELEASE 1.0 OUTLINE
# The base revision's floorplan gives the die, rows, tracks, macros, blockages and pins. Its standard cells and
# nets are left out, so that only the floorplan is carried over to another netlist.
read_db $::env(BASE_BUILD)/1_floorplan.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
  }
}

set full_def $build_dir/outline_full.def
write_def $full_def

# The nets section would connect the other netlist's macro pins by the base's net names.
set input [open $full_def]
set output [open $build_dir/outline.def w]
set in_nets 0
while {[gets $input line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  }
  if {!$in_nets} {
    puts $output $line
  }
  if {[regexp {^END NETS} $line]} {
    set in_nets 0
  }
}
close $input
close $output
file delete $full_def
