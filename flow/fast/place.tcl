source [file join [file dirname [info script]] .. place.tcl]

# MACRO INPUTS
# A net that reaches the inputs of several banks runs on met4 along a channel and ends at macro pins, whose
# views give a gate area but no diode. In the faster grade's layout the finish stage's diodes beside such pins
# left a north bank's data input over the antenna rule after three rounds, so every such pin gets its own buffer
# beside it, and the long wire ends at cell inputs that the router's antenna repair can reach.
set block [ord::get_db_block]
set buffer_cell sky130_fd_sc_hd__buf_2
set buffered 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set macro_inputs {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      lappend macro_inputs $iterm
    }
  }
  if {[llength [lsort -unique [lmap iterm $macro_inputs {[$iterm getInst] getName}]]] < 2} {
    continue
  }
  foreach iterm $macro_inputs {
    lassign [$iterm getAvgXY] found x y
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list [um $x] [um $y]] \
      -buffer_name macro_input_buffer -net_name macro_input_net
    incr buffered
  }
}
puts "place: $buffered macro input pins on nets of several banks got a buffer"
detailed_placement
check_placement -verbose

save_stage 4_place
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
