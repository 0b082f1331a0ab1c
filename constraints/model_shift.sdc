# CLOCKS
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]

set_clock_uncertainty -setup 1.2 [get_clocks {clk axil_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axil_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST CONTROLS
# test_mode is held high through scan shift and capture.
set_case_analysis 1 [get_ports test_mode]
# scan_en is held high in this mode, which times the shift alone.
set_case_analysis 1 [get_ports scan_en]

# LOADS
# The timing model would count a driving cell into every arc, so the inputs are left undriven here.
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

# CLOCK INSERTION
# The model hides the tree, so every budget counts from the clock port. Each is moved by the insertion delay at
# the register clock pin that the shift constraints take as the mean arrival, late for -max and early for -min,
# which times each port path exactly as those constraints do. Before the tree the insertion is zero.
source /opt/signoff/sdc.tcl

proc insertion {clock side} {
  set words [at_mean_arrival $clock]
  if {[llength $words] < 4} {
    return 0.0
  }
  return [get_property [lindex $words 3] arrival_${side}_rise]
}

set core_late [insertion clk max]
set core_early [insertion clk min]
set axil_late [insertion axil_clk max]
set axil_early [insertion axil_clk min]

# PORT BUDGETS
# Scan chains, north edge, west end
set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay -clock clk -max [expr {12.0 + $core_late}] $core_scan_inputs
set_input_delay -clock clk -min [expr {0.0 + $core_early}] $core_scan_inputs
set_output_delay -clock clk -max [expr {12.0 - $core_early}] $core_scan_outputs
set_output_delay -clock clk -min [expr {0.0 - $core_late}] $core_scan_outputs
set_input_delay -clock axil_clk -max [expr {12.0 + $axil_late}] [get_ports {scan_in[0]}]
set_input_delay -clock axil_clk -min [expr {0.0 + $axil_early}] [get_ports {scan_in[0]}]
set_output_delay -clock axil_clk -max [expr {12.0 - $axil_early}] [get_ports {scan_out[0]}]
set_output_delay -clock axil_clk -min [expr {0.0 - $axil_late}] [get_ports {scan_out[0]}]
set_input_delay -clock clk -max [expr {12.0 + $core_late}] [get_ports {test_mode scan_en}]
set_input_delay -clock clk -min [expr {0.0 + $core_early}] [get_ports {test_mode scan_en}]

# Streams, west and south edges
set stream_inputs [get_ports {cur_tdata[*] cur_tvalid cur_tlast cur_tuser
                              prior_tdata[*] prior_tvalid prior_tlast prior_tuser blend_tready}]
set stream_outputs [get_ports {cur_tready prior_tready blend_tdata[*] blend_tvalid blend_tlast blend_tuser}]
set_input_delay -clock clk -max [expr {12.0 + $core_late}] $stream_inputs
set_input_delay -clock clk -min [expr {0.0 + $core_early}] $stream_inputs
set_output_delay -clock clk -max [expr {12.0 - $core_early}] $stream_outputs
set_output_delay -clock clk -min [expr {0.0 - $core_late}] $stream_outputs

# AXI4-Lite and interrupt, north edge
set axil_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                            s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
                             s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid irq}]
set_input_delay -clock axil_clk -max [expr {12.0 + $axil_late}] $axil_inputs
set_input_delay -clock axil_clk -min [expr {0.0 + $axil_early}] $axil_inputs
set_output_delay -clock axil_clk -max [expr {12.0 - $axil_early}] $axil_outputs
set_output_delay -clock axil_clk -min [expr {0.0 - $axil_late}] $axil_outputs

# RESETS
# The shift constraints bound the release with the clock latency ignored, which a model cannot follow, since its
# recovery arcs count from the clock port. Here the bound keeps the latency, and each reset's budget is moved by
# the largest early insertion among the registers whose recovery or clear it meets, so that no register gets a
# looser bound than under the shift constraints.
set_input_delay -clock clk -max 12.0 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_input_delay -clock axil_clk -max 12.0 [get_ports axil_rst_n]
set_input_delay -clock axil_clk -min 0.0 [get_ports axil_rst_n]

# test_mode bypasses the reset synchronizers, so in this mode both resets reach the reset pins and synchronous clears
# of their domain directly. They stay asynchronous, with the release bounded to one shift period, port budget included.
set_max_delay 40.0 -from [get_ports {rst_n axil_rst_n}]
# An asynchronous input has no hold relation to the clocks, so removal is not checked.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# Past the synchronizers each reset meets a few hundred registers spread over the tree, so every endpoint is
# searched. The clock pins are gathered first, since reading an arrival retimes the design and ends the paths found.
proc recovery_insertion {port} {
  set clock_pins {}
  foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000000 \
                      -endpoint_path_count 1] {
    if {[get_property $path_end endpoint_clock] ni {"" NULL}} {
      lappend clock_pins [get_property $path_end endpoint_clock_pin]
    }
  }
  set insertion 0.0
  foreach pin $clock_pins {
    set insertion [expr {max($insertion, [get_property $pin arrival_min_rise])}]
  }
  return $insertion
}

set core_release_delay [expr {12.0 + [recovery_insertion rst_n]}]
set axil_release_delay [expr {12.0 + [recovery_insertion axil_rst_n]}]
set_input_delay -clock clk -max $core_release_delay [get_ports rst_n]
set_input_delay -clock axil_clk -max $axil_release_delay [get_ports axil_rst_n]
