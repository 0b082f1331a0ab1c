# ECO STAGE OF THE SPARE LAYOUT
# The fast revision's ECO stage with settings of the spare layout. Its
# islands and the repair that they bring came to 50.5% of the free area in
# runs A16 and A17, over the 50% ceiling, so cells off the critical paths are
# sized down (recover_area). Its late taps are shortened down to the fast
# revision's 3.38 ns, since sign-off's SPEF read its insertion 0.10 ns later
# than the stage's own extraction too (run A20: 3.562 against 3.461 ns).
set ::recover_area 1
# Its route left an SRAM output at 28.17 fF at sign-off against the view's
# 27.56 fF (run A18), so capacitance is repaired with a margin of 10%.
set ::cap_margin 10
# Its route stage holds capacity back and leaves detoured nets and long rib
# nets that sign-off read over the slew limit (run A19), which are routed
# again or given a twin stage.
set ::detour_wire 800.0
set ::rib_wire 1500.0
source [file join [file dirname [info script]] .. fast eco.tcl]
