source [file join [file dirname [info script]] .. cts.tcl]

# TRUNK AND RIB LAYERS
# The router treats a net with a non-default rule as a signal net and takes it down to met1 and met2, where the
# ribs ran for hundreds of microns beside the north bank row. Without the rule the trunk and ribs keep to the
# clock layers, met3 and met4.
set released 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    $net setNonDefaultRule NULL
    incr released
  }
}
puts "cts: $released trunk and rib nets keep to the clock layers without the wide rule"

save_stage 5_cts
write_def $build_dir/5_cts.def
