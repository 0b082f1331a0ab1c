# The fast revision's placement, with the spare islands added to the legal placement
set ::after_placement [file join [file dirname [info script]] islands.tcl]
source [file join [file dirname [info script]] .. fast place.tcl]
