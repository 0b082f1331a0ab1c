set ::clock_tree_built 1
set top_module bayadere
set handoff_dir $::env(HANDOFF_BUILD)
set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

proc require_written {files} {
  foreach file $files {
    if {![file exists $file] || [file size $file] == 0} {
      puts stderr "handoff: $file was not written"
      exit 1
    }
  }
}

# TIMING MODEL
# One corner alone is loaded in this session, since with several loaded every
# model gets the slow clock-to-output. The model constraints leave out the
# driving cells, which the model would otherwise count into every arc, and
# name the clock ports only. The functional models keep the names of release
# 1.0, and the shift models carry the mode in theirs.
proc write_corner_model {mode corner} {
  global handoff_dir top_module corner_rules
  set model_name ${top_module}_$corner
  set model_sdc_source $::env(SDC_MODEL)
  if {$mode eq "shift"} {
    set model_name ${top_module}_shift_$corner
    set model_sdc_source $::env(SDC_MODEL_SHIFT)
  }
  set_thread_count $::env(NUM_THREADS)
  set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach view [lsort [glob $::env(VIEWS)/*.lib]] {
    read_liberty $view
  }
  read_db $::env(FLOW_BUILD)/final.odb

  # Timer settings where the router's timing differs from the sign-off timer
  if {[info exists ::env(HANDOFF_HOOK)]} {
    source $::env(HANDOFF_HOOK)
  }

  # The parasitics come first, since the constraints measure the tree's insertion.
  read_spef $handoff_dir/${top_module}_[dict get $corner_rules $corner].spef
  read_sdc $model_sdc_source

  set model_file $handoff_dir/$model_name.lib
  set model_sdc $handoff_dir/$model_name.sdc
  write_timing_model -library_name $model_name -cell_name $top_module $model_file

  # The model's checks hold the derates and its delay arcs hold none, so the
  # written constraints keep the global derates. The SRAM derates and the
  # design name are dropped, since the level above has neither.
  set written_sdc $handoff_dir/work/$model_name.sdc
  write_sdc $written_sdc
  set source [open $written_sdc]
  set target [open $model_sdc w]
  foreach line [split [read $source] \n] {
    if {![string match "*get_lib_cells*" $line] && ![string match "current_design *" $line]} {
      puts $target $line
    }
  }
  close $source
  close $target
  require_written [list $model_file $model_sdc]
}

if {[info exists ::env(HANDOFF_CORNER)]} {
  write_corner_model $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER)
  exit 0
}

source [file join [file dirname [info script]] setup.tcl]
open_stage final
set block [ord::get_db_block]

# PARASITICS
# Copies of the extract stage's files, made with the kit's rules and cut
# resistances. The nominal file serves the typical model only.
foreach rules {max min nom} {
  set spef_file $build_dir/final_$rules.spef
  require_written [list $spef_file]
  file copy -force $spef_file $handoff_dir/${top_module}_$rules.spef
}

# MODE CONSTRAINTS
# Written by the timer after the tree, so they read without the sign-off
# helper. Each port budget names the register clock pin whose latency the
# helper chose as the mean arrival, so these serve flat timing of the netlist
# only, and the models have constraints of their own.
foreach mode {func shift} {
  write_sdc -mode $mode $handoff_dir/${top_module}_$mode.sdc
}

# ABSTRACT
# The supply pins are only small squares at the strap ends, so every met5
# strap becomes a pin shape of its net. This stays in memory.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  set bpin [odb::dbBPin_create $bterm]
  set strap_count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "met5"} {
        odb::dbBox_create $bpin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        incr strap_count
      }
    }
  }
  if {$strap_count == 0} {
    puts stderr "handoff: $net_name has no met5 straps"
    exit 1
  }
  $bpin setPlacementStatus FIRM
  puts "handoff: $net_name pin on $strap_count met5 straps"
}
write_abstract_lef $handoff_dir/$top_module.lef

# LAYOUT AND NETLIST
file copy -force $build_dir/final.gds $handoff_dir/$top_module.gds
file copy -force $build_dir/final.v $handoff_dir/$top_module.v

require_written [concat [lmap name {gds v lef} {string cat $handoff_dir/$top_module.$name}] \
  [lmap name {max.spef min.spef nom.spef func.sdc shift.sdc} {string cat $handoff_dir/${top_module}_$name}]]
