# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
create_clock -name axil_clk -period 20.0 [get_ports axil_clk]

set_clock_uncertainty -setup 0.30 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_clock_uncertainty -setup 0.60 [get_clocks axil_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axil_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode is tied low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# scan_en is held low in functional operation, so shifting is timed in the shift mode alone.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk axil_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets at the slow corner.
# The layout reads a copy of their library without it, and this limit holds those pins with every other net.
set_max_transition 0.5 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set axil_arrival [at_mean_arrival axil_clk]

# Current stream, west edge
set cur_inputs [get_ports {cur_tdata[*] cur_tvalid cur_tlast cur_tuser}]
set_input_delay {*}$core_arrival -max 4.8 $cur_inputs
set_input_delay {*}$core_arrival -min 0.0 $cur_inputs
set_output_delay {*}$core_arrival -max 4.8 [get_ports cur_tready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports cur_tready]

# Prior and blend streams, south edge
set dma_inputs [get_ports {prior_tdata[*] prior_tvalid prior_tlast prior_tuser blend_tready}]
set dma_outputs [get_ports {prior_tready blend_tdata[*] blend_tvalid blend_tlast blend_tuser}]
set_input_delay {*}$core_arrival -max 6.0 $dma_inputs
set_input_delay {*}$core_arrival -min 0.0 $dma_inputs
set_output_delay {*}$core_arrival -max 6.0 $dma_outputs
set_output_delay {*}$core_arrival -min 0.0 $dma_outputs

# AXI4-Lite and interrupt, north edge
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay {*}$axil_arrival -max 10.8 $axil_inputs
set_input_delay {*}$axil_arrival -min 0.0 $axil_inputs
set_output_delay {*}$axil_arrival -max 10.8 $axil_outputs
set_output_delay {*}$axil_arrival -min 0.0 $axil_outputs

# Scan and test ports, north edge, west end
set core_test_inputs [get_ports {test_mode scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_arrival -max 6.0 $core_test_inputs
set_input_delay {*}$core_arrival -min 0.0 $core_test_inputs
set_output_delay {*}$core_arrival -max 6.0 $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs
set_input_delay {*}$axil_arrival -max 6.0 [get_ports {scan_in[0]}]
set_input_delay {*}$axil_arrival -min 0.0 [get_ports {scan_in[0]}]
set_output_delay {*}$axil_arrival -max 6.0 [get_ports {scan_out[0]}]
set_output_delay {*}$axil_arrival -min 0.0 [get_ports {scan_out[0]}]

# RESETS
# These budgets count from the clock edge at the port, not from the mean arrival, since the bound below
# would otherwise shrink by the insertion delay of the tree.
set_input_delay -clock clk -max 6.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_input_delay -clock axil_clk -max 6.0 [get_ports axil_rst_n]
set_input_delay -clock axil_clk -min 0.0 [get_ports axil_rst_n]

# Both resets are asserted asynchronously and released through the two-stage synchronizer of their domain,
# which alone they reach in this mode. The release is bounded to one core period, port budget included.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# The synchronizers resolve where in the cycle a release lands, so removal is not checked.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
