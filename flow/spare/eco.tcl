# ECO STAGE OF THE SPARE LAYOUT
# The fast revision's ECO stage with two settings of the spare layout. Its
# islands and the repair that they bring came to 50.5% of the free area in
# runs A16 and A17, over the 50% ceiling, so cells off the critical paths are
# sized down (recover_area). It runs at 12 ns, where sign-off's SPEF read the
# base layout's insertion 0.12 ns earlier than the stage's own extraction
# (run S20), so its late taps are shortened down to 3.48 ns only.
set ::recover_area 1
set ::insertion_target 3.48
source [file join [file dirname [info script]] .. fast eco.tcl]
