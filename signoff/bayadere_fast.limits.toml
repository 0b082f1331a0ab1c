kind = "block"
kit = "sky130hd"
cells = 74000                      # ceiling on synthesized cells: twice the planned 37,000

[limits]
ir_drop_pct = 2.0
size_ratio = 1.0                   # the ceiling is 'cells' itself

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# SRAM power at full rate, scaled from 83.3 MHz to 100 MHz
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 4.8
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# CLOCKS
# Speed grade of 100 MHz: the AXI4-Lite clock stays half the core clock, scan shift stays 25 MHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# PORTS
# The outside delays are those of release 1.0: the detector abuts on the west, the DMA sits across the
# fabric on the south, and neither delay shrinks with this block's clock.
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

# The outline of release 1.0, so that the faster grade is a drop-in: 2,207.08 x 1,577.60 um
[[goal]]
figure = "die_area_um2"
max = 3482000
