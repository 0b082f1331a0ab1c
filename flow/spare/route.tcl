# ROUTING OF THE SPARE LAYOUT
# The base revision's route stage, with two settings of the spare layout. Its
# nets through the centre gap met the blend stream's output band and the
# prior stream's pins at the gap's south mouth, where the first detailed route
# left over a hundred violations, so a part of the capacity there is held back
# for that route. Slew repair on routed wires then put 280 buffers on nets
# through the gap and overflowed it, so nets with over 1 mm of wire are held
# from that repair, and the ECO stage repeats those that cross a gap.
set ::mouth_adjustment 0.4
set ::hold_long_wire 1000.0
source [file join [file dirname [info script]] .. route.tcl]
