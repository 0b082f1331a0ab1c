include = "signoff/bayadere.limits.toml"
design = "build/metal/src/design.json"
related_clocks = [["clk", "axil_clk"]]

[files]
synth = "build/metal/syn/bayadere.v"
def = "build/metal/pnr/final.def"
gds = "build/metal/pnr/final.gds"

# METAL-ONLY ECO
# The metal revision adds CTRL bit 4 (MOTION_OFF) to the spare revision's routed layout with spare cells alone.
# Only the changed nets are routed again, on met1 to met4, with every other wire held, so the base layers, the
# clock tree, the pins and the outline stay as they were, and met5 and via4 keep every shape.
[frozen]
start = "build/spare/pnr/final.def"
keep = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["met5", "via4"]
except = ["spare_*", "u_axil_regs.shd_motion_off*", "u_sequencer.motion_off*"]
reason = "A metal-only change: the new logic is made of spare cells that the spare revision placed, so no cell is added, removed, moved or resized, and the top metal and its vias are not touched. The two spare flops that become the new registers take the registers' names, which equivalence needs to pair them; they keep their master, place and clock leaf, and the comparison would count each as removed and added. Which two they are follows the spare layout's islands, so the pattern names the spare cells (every name in it must match a change, and no narrower glob matches both flops of every layout); the figures still count the two renamed flops, and the goals below hold cells added and removed to two each and cells resized and moved to none."

# The two spare flops that take the new registers' names count once as removed and once as added; the frozen
# base_layers item holds every cell, renamed ones included, to its master and place.
[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 2

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
# The layout is made with run-time copies of the SRAM LEFs that give every input pin a gate area.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[timing.macro_pin]]
name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
reason = "The SRAM library limits its address and mask pins to 0.04 ns, the last point of its typical-only tables, which no cell drives at the slow corner. They are held to the constraints' 0.5 ns, the library's own limit on its other inputs, and their setup figures beyond 0.04 ns are extrapolated estimates."

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "axil_rst_n"]
modes = ["func"]
reason = "Both resets are asserted asynchronously and released through the two-stage synchronizer of their own domain."

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "In scan shift test_mode bypasses the reset synchronizers, so both resets reach the reset pins and synchronous clears of their domain directly."

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "Registers are 32-bit words, so the address bits 1:0 are ignored (Bayadere-MCP interface, Registers)."

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops and the eight chains are put in by the layout flow after synthesis, and the netlist from synthesis ties scan_out low."

# POWER
# The feed points are the west and east ends of the met5 straps, where the chip's ring lies. The power grid
# stage writes them to power_sources.txt in its build folder, and they are copied here whenever the outline changes.
[power]
sources.VDD = [
  ["met5", 1.60, 25.84], ["met5", 2205.48, 25.84], ["met5", 1.60, 80.24], ["met5", 2205.48, 80.24],
  ["met5", 1.60, 134.64], ["met5", 2205.48, 134.64], ["met5", 1.60, 189.04], ["met5", 2205.48, 189.04],
  ["met5", 1.60, 243.44], ["met5", 2205.48, 243.44], ["met5", 1.60, 297.84], ["met5", 2205.48, 297.84],
  ["met5", 1.60, 352.24], ["met5", 2205.48, 352.24], ["met5", 1.60, 406.64], ["met5", 2205.48, 406.64],
  ["met5", 1.60, 461.04], ["met5", 2205.48, 461.04], ["met5", 1.60, 515.44], ["met5", 2205.48, 515.44],
  ["met5", 1.60, 569.84], ["met5", 2205.48, 569.84], ["met5", 1.60, 624.24], ["met5", 2205.48, 624.24],
  ["met5", 1.60, 678.64], ["met5", 2205.48, 678.64], ["met5", 1.60, 733.04], ["met5", 2205.48, 733.04],
  ["met5", 1.60, 787.44], ["met5", 2205.48, 787.44], ["met5", 1.60, 841.84], ["met5", 2205.48, 841.84],
  ["met5", 1.60, 896.24], ["met5", 2205.48, 896.24], ["met5", 1.60, 950.64], ["met5", 2205.48, 950.64],
  ["met5", 1.60, 1005.04], ["met5", 2205.48, 1005.04], ["met5", 1.60, 1059.44], ["met5", 2205.48, 1059.44],
  ["met5", 1.60, 1113.84], ["met5", 2205.48, 1113.84], ["met5", 1.60, 1168.24], ["met5", 2205.48, 1168.24],
  ["met5", 1.60, 1222.64], ["met5", 2205.48, 1222.64], ["met5", 1.60, 1277.04], ["met5", 2205.48, 1277.04],
  ["met5", 1.60, 1331.44], ["met5", 2205.48, 1331.44], ["met5", 1.60, 1385.84], ["met5", 2205.48, 1385.84],
  ["met5", 1.60, 1440.24], ["met5", 2205.48, 1440.24], ["met5", 1.60, 1494.64], ["met5", 2205.48, 1494.64],
  ["met5", 1.60, 1549.04], ["met5", 2205.48, 1549.04],
]
sources.VSS = [
  ["met5", 1.60, 53.04], ["met5", 2205.48, 53.04], ["met5", 1.60, 107.44], ["met5", 2205.48, 107.44],
  ["met5", 1.60, 161.84], ["met5", 2205.48, 161.84], ["met5", 1.60, 216.24], ["met5", 2205.48, 216.24],
  ["met5", 1.60, 270.64], ["met5", 2205.48, 270.64], ["met5", 1.60, 325.04], ["met5", 2205.48, 325.04],
  ["met5", 1.60, 379.44], ["met5", 2205.48, 379.44], ["met5", 1.60, 433.84], ["met5", 2205.48, 433.84],
  ["met5", 1.60, 488.24], ["met5", 2205.48, 488.24], ["met5", 1.60, 542.64], ["met5", 2205.48, 542.64],
  ["met5", 1.60, 597.04], ["met5", 2205.48, 597.04], ["met5", 1.60, 651.44], ["met5", 2205.48, 651.44],
  ["met5", 1.60, 705.84], ["met5", 2205.48, 705.84], ["met5", 1.60, 760.24], ["met5", 2205.48, 760.24],
  ["met5", 1.60, 814.64], ["met5", 2205.48, 814.64], ["met5", 1.60, 869.04], ["met5", 2205.48, 869.04],
  ["met5", 1.60, 923.44], ["met5", 2205.48, 923.44], ["met5", 1.60, 977.84], ["met5", 2205.48, 977.84],
  ["met5", 1.60, 1032.24], ["met5", 2205.48, 1032.24], ["met5", 1.60, 1086.64], ["met5", 2205.48, 1086.64],
  ["met5", 1.60, 1141.04], ["met5", 2205.48, 1141.04], ["met5", 1.60, 1195.44], ["met5", 2205.48, 1195.44],
  ["met5", 1.60, 1249.84], ["met5", 2205.48, 1249.84], ["met5", 1.60, 1304.24], ["met5", 2205.48, 1304.24],
  ["met5", 1.60, 1358.64], ["met5", 2205.48, 1358.64], ["met5", 1.60, 1413.04], ["met5", 2205.48, 1413.04],
  ["met5", 1.60, 1467.44], ["met5", 2205.48, 1467.44], ["met5", 1.60, 1521.84], ["met5", 2205.48, 1521.84],
]
