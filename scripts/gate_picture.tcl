# The low-power layout, small, with its clock gate copies and gate taps marked. Read by openroad in its GUI mode
# (-gui with QT_QPA_PLATFORM=offscreen), where alone highlights exist.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/sky130_sram_*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# MARKS
set marked 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_gate_copy_* $name]} {
    gui::highlight_inst $name 1
    incr marked
  } elseif {[string match clock_gate_tap_* $name]} {
    gui::highlight_inst $name 0
    incr marked
  }
}
if {$marked == 0} {
  error "picture: no clock gate copies or gate taps in $::env(PICTURE_DEF)"
}
puts "picture: $marked gate copies and gate taps marked"

# Wires and physical cells are left out, so that the marks show at this size.
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $::env(PICTURE_WIDTH)}]
set options {{Nets/* false} {Instances/Physical/* false}}
save_image -area $area -resolution $microns_per_pixel \
  {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PICTURE_PNG)
exit
