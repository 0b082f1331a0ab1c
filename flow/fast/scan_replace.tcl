source [file join [file dirname [info script]] .. scan_replace.tcl]

# The scan step makes each flop anew, so the placement bands are drawn once the scan flops stand.
source [file join [file dirname [info script]] bands.tcl]
save_stage 3_scan
