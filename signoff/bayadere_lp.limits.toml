kind = "block"
kit = "sky130hd"
cells = 74000                      # ceiling on synthesized cells: twice the planned 37,000

[limits]
ir_drop_pct = 2.0
size_ratio = 1.0                   # the ceiling is 'cells' itself

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.72]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
[[timing.port]]
name = ["cur_*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = ["prior_*", "blend_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 10.8]
output_ns = [0.0, 10.8]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["clk", "axil_clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15

# GOALS
[[goal]]
figure = "bench_frame_cycles"
max = 310000

# Outline fixed at RTL freeze: 2,207.08 x 1,577.60 um (1.4:1, 45% of the free area)
[[goal]]
figure = "die_area_um2"
max = 3482000

# Power recovery: the standard cells' power on the sustained workload at 12 ns, at most 0.8 times the
# metal revision's 70.0 mW (147.0 mW less 77.1 mW of macro power). Macro power rests on the SRAMs'
# typical views and the fixed figures above, so it is reported but left out of this goal.
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 56.0
