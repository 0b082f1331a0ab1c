# Gate copies and gate taps are drawn as boxes of highlighted nets that exist
# only in this run, since the GUI draws no shapes of its own and the cells are
# one to three pixels wide at this scale. Each box is drawn the given number of
# times, since the highlight colours are translucent.
proc draw_boxes {name group boxes layers} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists in the design"
  }
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set layer [[ord::get_db_tech] findLayer met5]
  foreach box $boxes {
    for {set count 0} {$count < $layers} {incr count} {
      odb::dbSBox_create $wire $layer {*}$box STRIPE
    }
  }
  gui::highlight_net $name $group
}

# openroad in GUI mode waits in its event loop after an error and exits with
# status 0 whatever it is given, so every failure is caught and ends the run
# before the image is written. The caller judges the image alone.
if {[catch {
  set platform_dir $::env(PLATFORM_DIR)
  read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
  read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
  foreach lef [lsort [glob $::env(VIEWS)/sky130_sram_*.lef]] {
    read_lef $lef
  }
  read_def $::env(PICTURE_DEF)
  set block [ord::get_db_block]
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]

  set die [$block getDieArea]
  set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($micron)}}]
  set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $::env(PICTURE_WIDTH)}]

  # MARKS
  # A gate copy is drawn as a box of 10 um around its centre and a gate tap
  # as a box of 20 um, the taps over the copies.
  set copy_boxes {}
  set tap_boxes {}
  set banks {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
    if {[string match clock_gate_copy_* $name]} {
      set half [expr {5 * $micron}]
      lappend copy_boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    } elseif {[string match clock_gate_tap_* $name]} {
      set half [expr {10 * $micron}]
      lappend tap_boxes [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend banks $inst
    }
  }
  if {$copy_boxes eq {} || $tap_boxes eq {}} {
    error "[llength $copy_boxes] clock gate copies and [llength $tap_boxes] gate taps in $::env(PICTURE_DEF)"
  }
  draw_boxes picture_gate_copies 1 $copy_boxes 2
  draw_boxes picture_gate_taps 2 $tap_boxes 3

  # BANK LABELS
  # Each SRAM is labelled with its strip and bank, such as 'prior 3', in place
  # of its instance name.
  set labels 0
  set current {}
  foreach inst $banks {
    set name [$inst getName]
    if {![regexp {^u_(prior|cur)_strip\.bank\\?\[([0-9]+)\\?\]\.u_sram\.u_macro$} $name -> strip bank]} {
      error "macro $name is not an SRAM bank"
    }
    set text [expr {$strip eq "cur" ? "current $bank" : "prior $bank"}]
    set bbox [$inst getBBox]
    set x [expr {([$bbox xMin] + [$bbox xMax]) / 2.0 / $micron}]
    set y [expr {([$bbox yMin] + [$bbox yMax]) / 2.0 / $micron}]
    gui::add_label $x $y $text center white 20
    incr labels
    if {$strip eq "cur"} {
      lappend current [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    }
  }
  if {$labels != 10 || [llength $current] != 2} {
    error "$labels SRAM banks in $::env(PICTURE_DEF), [llength $current] of the current strip, expected 10 and 2"
  }

  # KEY
  # In the channel between the two banks of the current strip, in the colours
  # of the marks
  lassign $current first second
  set x [expr {(max([lindex $first 0], [lindex $second 0]) + min([lindex $first 2], [lindex $second 2])) / 2.0 / $micron}]
  set y [expr {([lindex $first 1] + [lindex $first 3]) / 2.0 / $micron}]
  set offset [expr {10 * $microns_per_pixel}]
  gui::add_label $x [expr {$y + $offset}] "[llength $copy_boxes] gate copies" center yellow 14
  gui::add_label $x [expr {$y - $offset}] "[llength $tap_boxes] gate taps" center cyan 14
  puts "gate_picture: [llength $copy_boxes] gate copies, [llength $tap_boxes] gate taps, $labels SRAM labels"

  # IMAGE
  # Macros, the marks and the labels, without cells, wiring and names
  set options {{Nets/* false} {Instances/Physical/* false} {Instances/StdCells/* false} {Misc/Instances/Names false}}
  save_image -area $area -resolution $microns_per_pixel \
    {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PICTURE_PNG)
  if {![file exists $::env(PICTURE_PNG)]} {
    error "no image written to $::env(PICTURE_PNG)"
  }
} message]} {
  puts "gate_picture: $message"
  exit 1
}
exit
