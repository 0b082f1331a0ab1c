set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set view $::env(COMPARE_VIEW)
set handoff_dir $::env(HANDOFF_BUILD)
set work_dir $handoff_dir/check
set top_module bayadere
set corner_rules {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min}

proc require_file {file} {
  if {![file exists $file] || [file size $file] == 0} {
    puts stderr "compare_models: $file is missing"
    exit 1
  }
}

# MODES
if {$mode eq "func"} {
  set model_name ${top_module}_$corner
  set mode_sdc $::env(SDC_FUNC)
  set model_constraints $::env(SDC_MODEL)
} elseif {$mode eq "shift"} {
  set model_name ${top_module}_shift_$corner
  set mode_sdc $::env(SDC_SHIFT)
  set model_constraints $::env(SDC_MODEL_SHIFT)
} else {
  puts stderr "compare_models: unknown mode $mode"
  exit 1
}

# DESIGN
# flat: the routed netlist with this corner's parasitics and the model constraints of the mode
# mode: the same with the mode's own constraints less their driving cells
# model: a wrapper around the block's timing model, with the constraints written for it
if {$view eq "model"} {
  set model $handoff_dir/$model_name.lib
  set model_sdc $handoff_dir/$model_name.sdc
  foreach file [list $model $model_sdc $work_dir/wrapper.v] {
    require_file $file
  }
  read_liberty $model
  read_verilog $work_dir/wrapper.v
  link_design ${top_module}_wrapper
  read_sdc $model_sdc
} elseif {$view in {flat mode}} {
  set netlist $handoff_dir/$top_module.v
  set spef $handoff_dir/${top_module}_[dict get $corner_rules $corner].spef
  foreach file [list $netlist $spef $mode_sdc $model_constraints] {
    require_file $file
  }
  read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  foreach macro_view [lsort [glob $::env(VIEWS)/*.lib]] {
    read_liberty $macro_view
  }
  read_verilog $netlist
  link_design $top_module
  read_spef $spef
  set ::clock_tree_built 1
  if {$view eq "flat"} {
    read_sdc $model_constraints
  } else {
    set sdc_file $work_dir/${mode}_without_drivers_$corner.sdc
    set source [open $mode_sdc]
    set target [open $sdc_file w]
    foreach line [split [read $source] \n] {
      if {![string match "set_driving_cell *" [string trimleft $line]]} {
        puts $target $line
      }
    }
    close $source
    close $target
    read_sdc $sdc_file
  }
} else {
  puts stderr "compare_models: unknown view $view"
  exit 1
}

# INTERFACES
set interfaces [dict create \
  prior   {{prior_tdata[*] prior_tvalid prior_tlast prior_tuser} {prior_tready}} \
  current {{cur_tdata[*] cur_tvalid cur_tlast cur_tuser} {cur_tready}} \
  blend   {{blend_tready} {blend_tdata[*] blend_tvalid blend_tlast blend_tuser}} \
  axil    {{s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready
              s_axil_araddr[*] s_axil_arvalid s_axil_rready}
           {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*]
              s_axil_rresp[*] s_axil_rvalid irq}} \
  scan    {{test_mode scan_en scan_in[*]} {scan_out[*]}} \
  resets  {{rst_n axil_rst_n} {}}]

# Every port must belong to exactly one interface.
set listed {}
dict for {name lists} $interfaces {
  foreach pattern [concat {*}$lists] {
    foreach port [get_ports $pattern] {
      lappend listed [get_full_name $port]
    }
  }
}
set all_ports [lmap port [concat [all_inputs -no_clocks] [all_outputs]] {get_full_name $port}]
if {[lsort $listed] ne [lsort $all_ports]} {
  puts stderr "compare_models: the interfaces do not list each port once"
  exit 1
}

# FIGURES
# Each port gets its own figure, so that a fault on a port that is not the
# worst of its interface still shows.

# The worst slack of the paths from an input that end at a timing check. The
# release bound also ends at the test-mode bypass of each synchronizer, an
# input that case analysis leaves without a check, and no model has it.
proc worst_slack {port delay_type} {
  set worst none
  set unchecked 0
  foreach path_end [find_timing_paths -from $port -path_delay $delay_type -group_path_count 20 -endpoint_path_count 1] {
    if {[get_property $path_end endpoint_clock] in {"" NULL}} {
      incr unchecked
      continue
    }
    set slack [get_property $path_end slack]
    if {$worst eq "none" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$unchecked} {
    puts "compare_models: [get_full_name $port] has $unchecked $delay_type paths that end at no check"
  }
  return $worst
}

# The longest or shortest delay from the clock edge at the clock port to an
# output. Every output is launched by a rising edge at time zero of the clock
# that its budget names.
proc clock_to_output {port delay_type} {
  set path_end [lindex [find_timing_paths -to $port -path_delay $delay_type -group_path_count 1] 0]
  if {$path_end eq ""} {
    return none
  }
  set launch [get_property $path_end startpoint_clock]
  set capture [get_property $path_end endpoint_clock]
  if {$launch in {"" NULL} || $capture in {"" NULL} || [get_name $launch] ne [get_name $capture]} {
    puts stderr "compare_models: [get_full_name $port] is not launched by the clock of its budget"
    exit 1
  }
  return [get_property [lindex [get_property $path_end points] end] arrival]
}

set report [open $::env(COMPARE_REPORT) w]
dict for {name lists} $interfaces {
  lassign $lists input_patterns output_patterns
  foreach port [get_ports $input_patterns] {
    set port_name [get_full_name $port]
    puts $report "$name $port_name input_setup [worst_slack $port max]"
    puts $report "$name $port_name input_hold [worst_slack $port min]"
  }
  if {[llength $output_patterns]} {
    foreach port [get_ports $output_patterns] {
      set port_name [get_full_name $port]
      puts $report "$name $port_name clock_to_output_max [clock_to_output $port max]"
      puts $report "$name $port_name clock_to_output_min [clock_to_output $port min]"
    }
  }
}
puts $report end
close $report
