# PLACED TRIAL
# Sourced by path_classes.tcl for a session on a placed DEF: the mode's constraints with ideal clocks, and wires
# estimated from placement.
foreach name {PLATFORM_DIR VIEWS PDK_ROOT} {
  if {![info exists ::env($name)]} {
    stop "environment variable $name is not set"
  }
}
foreach file [list $trial_def $trial_sdc] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
set shift_sdc [setting PATH_CLASSES_SHIFT_SDC constraints/shift.sdc]
set library $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
if {![file exists $library]} {
  stop "no library $library"
}

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/*.lef]] {
  read_lef $lef
}
read_liberty $library
foreach view [lsort [glob $::env(VIEWS)/*.lib]] {
  read_liberty $view
}
read_def $trial_def
read_sdc [expr {$mode eq "shift" ? $shift_sdc : $trial_sdc}]
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
cd $session_dir
puts [format "trial: worst setup %.3f ns, worst hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
