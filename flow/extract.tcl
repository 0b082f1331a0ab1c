source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
open_stage final

# CUT RESISTANCE
# The technology LEF gives the cuts no resistance, so the kit's contact
# values are set first, as in the ECO stage.
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# PARASITICS
# One file for each of the kit's rule sets. Timing reads max at
# ss_100C_1v60, nom at tt_025C_1v80 and min at ff_n40C_1v95.
set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
define_process_corner -ext_model_index 0 X
foreach rules {max min nom} {
  set spef_file $build_dir/final_$rules.spef
  file delete $spef_file
  extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
  write_spef $spef_file
  if {![file exists $spef_file] || [file size $spef_file] == 0} {
    puts stderr "extract: $spef_file was not written"
    exit 1
  }
}
