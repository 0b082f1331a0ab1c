# SETTINGS
foreach name {SYNTH_BUILD RTL_FILES SDC_FUNC VIEWS PLATFORM_DIR PDK_ROOT NUM_THREADS GATING_EXCEPT ACTIVITY_VCD POWER_WEIGHT} {
  if {![info exists ::env($name)]} {
    puts stderr "synth: environment variable $name is not set"
    exit 1
  }
}
set out_dir $::env(SYNTH_BUILD)
file mkdir $out_dir
set_thread_count $::env(NUM_THREADS)

# LIBRARIES
# The slow cell library comes first, since the first library sets the units.
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach macro {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
  read_liberty $::env(VIEWS)/${macro}_TT_1p8V_25C.lib
  read_lef $::env(VIEWS)/$macro.lef
}

# Without the technology LEF the wires would come from the library's wire-load model.
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef

# Clock, delay and probe cells stay out of the logic. Flops are limited to single-output rising-edge kinds,
# each with a scan twin of the same drive, and latches, enable flops and scan flops are left to the instances
# and the scan step.
set_dont_use {
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinvlp_* sky130_fd_sc_hd__clkdlybuf4s*
  sky130_fd_sc_hd__dlygate4sd* sky130_fd_sc_hd__dlymetal6s*
  sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
  sky130_fd_sc_hd__edf* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*
  sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* sky130_fd_sc_hd__dfbb*
  sky130_fd_sc_hd__dfrtn_*
  sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv*
}

# SOURCES
read_rtl -top bayadere {*}$::env(RTL_FILES)

# Registers keep their names and polarity, so that the netlist can be proved register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The units stay apart for the cell count, and are flattened when the netlist is written.
set_keep_hierarchy {prior_strip word_rotator cur_strip sad_array min_tracker vector_median warp_blend out_stream sequencer axil_regs}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# SYNTHESIS
# Paths are built to nine tenths of the period. The rest is kept for the scan flops and the real wires, which
# the estimate does not see, since the estimate alone would spend every spare picosecond on area.
set_layout_estimate -figures {aim 0.9}

# CLOCK GATING
# Register enables of at least eight bits become sdlclkp_4 gates, chosen by the activity of the sustained
# workload at the ports. The registers behind the unit gates get no second gate.
set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 8 -except $::env(GATING_EXCEPT)
read_activity -scope bayadere_tb/dut -clock clk $::env(ACTIVITY_VCD)

synthesize -stages $out_dir/stages -power $::env(POWER_WEIGHT)

report_cell_usage > $out_dir/cells.rpt
report_results > $out_dir/results.rpt
report_results -power > $out_dir/power.rpt
report_checks -group_path_count 10 > $out_dir/timing.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_netlist -flat -paths $out_dir/bayadere.v
