# A picture of a layout with cells marked, read by openroad in its GUI mode (-gui with QT_QPA_PLATFORM=offscreen),
# since the layout tool draws no pictures and highlights exist only in that mode. flow/picture.tcl draws the
# whole layout without marks.
set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $::env(VIEWS)/sky130_sram_*.lef]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]

# The die, PICTURE_WIDTH pixels wide, narrowed below to the marked cells
set die [$block getDieArea]
set area [list [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] \
  [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]

# MARKS
# PICTURE_MARKS names a list of lines 'KIND INSTANCE', as scripts/eco_diff.py
# writes it. Each kind is highlighted in a group of its own, and the picture
# shows the box around the marked cells with a margin.
if {![info exists ::env(PICTURE_MARKS)]} {
  error "picture: PICTURE_MARKS is not set"
}
# Spare cells are marked as spares, or as used once a metal change takes them
set groups {added 0 moved 1 resized 2 spare 0 used 1}
set handle [open $::env(PICTURE_MARKS)]
set marked 0
set box {}
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line kind name
  if {![dict exists $groups $kind]} {
    error "picture: unread mark line: $line"
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "picture: no instance $name"
  }
  gui::highlight_inst [$inst getName] [dict get $groups $kind]
  set bbox [$inst getBBox]
  set cell [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  if {$box eq {}} {
    set box $cell
  } else {
    set box [list [expr {min([lindex $box 0], [lindex $cell 0])}] [expr {min([lindex $box 1], [lindex $cell 1])}] \
                  [expr {max([lindex $box 2], [lindex $cell 2])}] [expr {max([lindex $box 3], [lindex $cell 3])}]]
  }
  incr marked
}
close $handle
if {$marked == 0} {
  error "picture: no cells to mark in $::env(PICTURE_MARKS)"
}
set margin 40.0
set area [list [expr {max([lindex $area 0], [lindex $box 0] / double($micron) - $margin)}] \
               [expr {max([lindex $area 1], [lindex $box 1] / double($micron) - $margin)}] \
               [expr {min([lindex $area 2], [lindex $box 2] / double($micron) + $margin)}] \
               [expr {min([lindex $area 3], [lindex $box 3] / double($micron) + $margin)}]]
puts "picture: $marked cells marked"

# Wires and unmarked cells are left out, so that the marked cells show.
set options {{Nets/* false} {Instances/Physical/* false} {Instances/StdCells/* false}}
set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
save_image -area $area -resolution $microns_per_pixel \
  {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PICTURE_PNG)
exit
