# Islands, spares and wires are drawn as boxes of highlighted nets that exist
# only in this run, since the GUI draws no shapes of its own and the real cells
# and wires are a few pixels wide at this scale. Each box is drawn the given
# number of times, since the highlight colours are translucent.
proc draw_boxes {name group boxes {layers 1}} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    error "net $name exists in the design"
  }
  set net [odb::dbNet_create $block $name]
  set wire [odb::dbSWire_create $net ROUTED]
  set layer [[ord::get_db_tech] findLayer met5]
  foreach box $boxes {
    for {set count 0} {$count < $layers} {incr count} {
      odb::dbSBox_create $wire $layer {*}[lmap value $box {expr {round($value)}}] STRIPE
    }
  }
  gui::highlight_net $name $group
}

proc grow {box x y} {
  lassign $box x_min y_min x_max y_max
  list [expr {$x_min - $x}] [expr {$y_min - $y}] [expr {$x_max + $x}] [expr {$y_max + $y}]
}

proc join_box {box other} {
  if {$box eq {}} {
    return $other
  }
  list [expr {min([lindex $box 0], [lindex $other 0])}] [expr {min([lindex $box 1], [lindex $other 1])}] \
       [expr {max([lindex $box 2], [lindex $other 2])}] [expr {max([lindex $box 3], [lindex $other 3])}]
}

proc overlaps {box others} {
  foreach other $others {
    if {[lindex $box 0] < [lindex $other 2] && [lindex $other 0] < [lindex $box 2] &&
        [lindex $box 1] < [lindex $other 3] && [lindex $other 1] < [lindex $box 3]} {
      return 1
    }
  }
  return 0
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

  # MARKS
  # PICTURE_MARKS lists lines 'KIND INSTANCE ISLAND', KIND being spare or
  # used, for every spare cell of the layout.
  set islands [dict create]
  set used_count [dict create]
  set used_boxes {}
  set handle [open $::env(PICTURE_MARKS)]
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || [lindex $line 0] ni {spare used}} {
      error "unread mark line: $line"
    }
    lassign $line kind name island
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      error "no instance $name"
    }
    set bbox [$inst getBBox]
    set cell [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    dict set islands $island [join_box [expr {[dict exists $islands $island] ? [dict get $islands $island] : {}}] $cell]
    if {$kind eq "used"} {
      dict incr used_count $island
      set x [expr {([lindex $cell 0] + [lindex $cell 2]) / 2.0}]
      set y [expr {([lindex $cell 1] + [lindex $cell 3]) / 2.0}]
      lappend used_boxes [grow [list $x $y $x $y] [expr {5 * $micron}] [expr {5 * $micron}]]
    }
  }
  close $handle
  if {[dict size $islands] == 0} {
    error "no spare cells in $::env(PICTURE_MARKS)"
  }

  # CHANGED NETS
  # PICTURE_NETS, where it is set, names the nets of a metal change, one a
  # line. Every routed segment is drawn 4 um wide.
  set wire_boxes {}
  set net_count 0
  if {[info exists ::env(PICTURE_NETS)]} {
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    foreach name [split [string trim [exec cat $::env(PICTURE_NETS)]] \n] {
      set net [$block findNet [string map {[ \\[ ] \\]} $name]]
      if {$net eq "NULL"} {
        error "no net $name"
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        error "net $name has no wiring"
      }
      set paths [odb::dbWirePathItr]
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [odb::dbWirePathShape_shape_get $path_shape]
          if {![$shape isVia]} {
            lappend wire_boxes [grow [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] \
              [expr {2 * $micron}] [expr {2 * $micron}]]
          }
        }
      }
      incr net_count
    }
    if {$net_count == 0} {
      error "no nets in $::env(PICTURE_NETS)"
    }
  }

  # AREA
  # The whole die, or with changed nets the box around them and the islands
  # that gave spares with 80 um more on every side, PICTURE_WIDTH pixels wide
  set die [$block getDieArea]
  set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {$wire_boxes ne {}} {
    set box {}
    foreach other [concat $wire_boxes [lmap island [dict keys $used_count] {dict get $islands $island}]] {
      set box [join_box $box $other]
    }
    set box [grow $box [expr {80 * $micron}] [expr {80 * $micron}]]
    set area [list [expr {max([lindex $area 0], [lindex $box 0])}] [expr {max([lindex $area 1], [lindex $box 1])}] \
                   [expr {min([lindex $area 2], [lindex $box 2])}] [expr {min([lindex $area 3], [lindex $box 3])}]]
  }
  set area [lmap value $area {expr {$value / double($micron)}}]
  set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
  set microns_per_pixel [expr {([lindex $area 2] - [lindex $area 0]) / $width}]
  puts [format "spare_picture: %d islands, %d used spares, %d changed nets, area %.1f %.1f %.1f %.1f um" \
    [dict size $islands] [llength $used_boxes] $net_count {*}$area]

  # ISLANDS
  # Each island is drawn as the box around its cells with 10 um more on every
  # side, about 55 by 30 um. Alone, the islands are drawn bright and labelled
  # with their numbers. Beside a metal change they are drawn dim, and those
  # that gave spares are labelled with the count they gave.
  set metal [expr {[dict size $used_count] > 0}]
  set island_boxes [dict create]
  dict for {island box} $islands {
    dict set island_boxes $island [grow $box [expr {10 * $micron}] [expr {10 * $micron}]]
  }
  draw_boxes picture_islands 0 [dict values $island_boxes] [expr {$metal ? 1 : 3}]
  if {$wire_boxes ne {}} {
    draw_boxes picture_changed_nets 2 $wire_boxes 2
  }
  if {$used_boxes ne {}} {
    draw_boxes picture_used_spares 4 $used_boxes 6
  }

  # LABELS
  # A label goes above its island, or below, right or left of it where that
  # place is taken by another label or island. The label's size in microns is
  # estimated from its font size in pixels.
  set label_size 20
  set taken [lmap box [dict values $island_boxes] {lmap value $box {expr {$value / double($micron)}}}]
  dict for {island box} $island_boxes {
    if {$metal && ![dict exists $used_count $island]} {
      continue
    }
    set text $island
    if {$metal} {
      set text "$island ([dict get $used_count $island])"
    }
    set half_width [expr {0.32 * $label_size * [string length $text] * $microns_per_pixel}]
    set half_height [expr {0.6 * $label_size * $microns_per_pixel}]
    lassign [lmap value $box {expr {$value / double($micron)}}] x_min y_min x_max y_max
    set x [expr {($x_min + $x_max) / 2.0}]
    set y [expr {($y_min + $y_max) / 2.0}]
    set places [list [list $x [expr {$y_max + $half_height}]] [list $x [expr {$y_min - $half_height}]] \
                     [list [expr {$x_max + $half_width + 2.0}] $y] [list [expr {$x_min - $half_width - 2.0}] $y]]
    set chosen [lindex $places 0]
    foreach place $places {
      lassign $place label_x label_y
      set label [list [expr {$label_x - $half_width}] [expr {$label_y - $half_height}] \
                      [expr {$label_x + $half_width}] [expr {$label_y + $half_height}]]
      if {![overlaps $label $taken]} {
        set chosen $place
        break
      }
    }
    lassign $chosen label_x label_y
    lappend taken [list [expr {$label_x - $half_width}] [expr {$label_y - $half_height}] \
                        [expr {$label_x + $half_width}] [expr {$label_y + $half_height}]]
    gui::add_label $label_x $label_y $text center white $label_size
  }

  # IMAGE
  # Macros and the marks, without the cells, the wiring and the names
  set options {{Nets/* false} {Instances/Physical/* false} {Instances/StdCells/* false} {Misc/Instances/Names false}}
  save_image -area $area -resolution $microns_per_pixel \
    {*}[concat {*}[lmap option $options {list -display_option $option}]] $::env(PICTURE_PNG)
  if {![file exists $::env(PICTURE_PNG)]} {
    error "no image written to $::env(PICTURE_PNG)"
  }
} message]} {
  puts "spare_picture: $message"
  exit 1
}
exit
