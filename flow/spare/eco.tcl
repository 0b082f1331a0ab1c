# ECO STAGE OF THE SPARE LAYOUT
# The fast revision's ECO stage with two settings of the spare layout. Its
# islands and the repair that they bring came to 50.5% of the free area in
# runs A16 and A17, over the 50% ceiling, so cells off the critical paths are
# sized down (recover_area). It runs at 12 ns, where sign-off's SPEF read the
# base layout's insertion 0.12 ns earlier than the stage's own extraction
# (run S20), so its late taps are shortened down to 3.48 ns only.
set ::recover_area 1
# Its route left an SRAM output at 28.17 fF at sign-off against the view's
# 27.56 fF (run A18), so capacitance is repaired with a margin of 10%.
set ::cap_margin 10
set ::insertion_target 3.48
# Its route stage holds capacity back and leaves detoured nets and long rib
# nets that sign-off read over the slew limit (run A19), which are routed
# again or given a twin stage.
set ::detour_wire 800.0
set ::rib_wire 1500.0
source [file join [file dirname [info script]] .. fast eco.tcl]
