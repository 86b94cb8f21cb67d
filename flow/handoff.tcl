source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [file join [file dirname $layout_dir] handoff]
file mkdir $handoff_dir
read_db $layout_dir/11_final.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# netlists
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $handoff_dir/tbf.v
# Chip-level LVS compares the layout with every cell in it, taps and fill included, and with the supply pins.
write_verilog -include_pwr_gnd $handoff_dir/tbf.lvs.v

# abstract
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the abstract takes the die's lower left corner as its origin, and the die starts at [$die xMin] [$die yMin]"
}
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  error "expected the keep-out as the one placement blockage, found [llength $blockages]"
}
set keepout [[lindex $blockages 0] getBBox]
set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}

# what is left of each rectangle once the cut is taken out, as rectangles that do not overlap
proc subtract {rectangles cut} {
  lassign $cut cx1 cy1 cx2 cy2
  set left {}
  foreach rectangle $rectangles {
    if {![overlaps $rectangle $cut]} {
      lappend left $rectangle
      continue
    }
    lassign $rectangle x1 y1 x2 y2
    if {$cx1 > $x1} {
      lappend left [list $x1 $y1 $cx1 $y2]
    }
    if {$cx2 < $x2} {
      lappend left [list $cx2 $y1 $x2 $y2]
    }
    set middle_x1 [expr {max($x1, $cx1)}]
    set middle_x2 [expr {min($x2, $cx2)}]
    if {$cy1 > $y1} {
      lappend left [list $middle_x1 $y1 $middle_x2 $cy1]
    }
    if {$cy2 < $y2} {
      lappend left [list $middle_x1 $cy2 $middle_x2 $y2]
    }
  }
  return $left
}

proc rect_line {box} {
  format "      RECT %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {microns $value}]
}

# pins, each with its own shapes
set pin_lines {}
set pin_shapes [dict create]
set supply_layers {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [expr {[$bterm getSigType] in {POWER GROUND CLOCK} ? [$bterm getSigType] : "SIGNAL"}]
  set direction [expr {[$bterm getIoType] in {INPUT OUTPUT} ? [$bterm getIoType] : "INOUT"}]
  lappend pin_lines "  PIN $name" "    DIRECTION $direction ;" "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    lappend pin_lines "    PORT"
    set previous {}
    foreach box [$bpin getBoxes] {
      set layer_name [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[overlaps $shape $keepout_box]} {
        error "pin $name has a shape in the keep-out"
      }
      dict lappend pin_shapes $layer_name $shape
      if {$use in {POWER GROUND}} {
        lappend supply_layers $layer_name
      }
      if {$layer_name ne $previous} {
        lappend pin_lines "    LAYER $layer_name ;"
        set previous $layer_name
      }
      lappend pin_lines [rect_line $shape]
    }
    lappend pin_lines "    END"
  }
  lappend pin_lines "  END $name"
}

# Every metal below the supply pins (signals and the M8 mesh) is blocked over the whole outline but the keep-out,
# so that the top routes neither over the block nor through its edge margin. A window around each signal pin stays
# open on the pin's layer, a spacing wide at the sides and a pitch deep, for the top's wire to reach it from outside.
set supply_layers [lsort -unique $supply_layers]
set outline [subtract [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]] $keepout_box]
set obstruction_lines {}
foreach layer_name [lrange $all_metals 0 [lsearch $all_metals [lindex $supply_layers 0]]-1] {
  set layer [$tech findLayer $layer_name]
  set spacing [$layer getSpacing]
  set pitch [$layer getPitch]
  set rectangles $outline
  if {[dict exists $pin_shapes $layer_name]} {
    foreach shape [dict get $pin_shapes $layer_name] {
      lassign $shape x1 y1 x2 y2
      set window [list [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
      if {$x1 == [$die xMin]} {
        lset window 2 [expr {$x2 + $pitch}]
      } elseif {$x2 == [$die xMax]} {
        lset window 0 [expr {$x1 - $pitch}]
      } elseif {$y1 == [$die yMin]} {
        lset window 3 [expr {$y2 + $pitch}]
      } elseif {$y2 == [$die yMax]} {
        lset window 1 [expr {$y1 - $pitch}]
      }
      set rectangles [subtract $rectangles $window]
    }
  }
  lappend obstruction_lines "    LAYER $layer_name ;"
  foreach rectangle $rectangles {
    lappend obstruction_lines [rect_line $rectangle]
  }
}

set lef [open $handoff_dir/tbf.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO tbf"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN tbf 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [microns [$die dx]] [microns [$die dy]]]
puts $lef "  SYMMETRY X Y ;"
puts $lef [join $pin_lines \n]
puts $lef "  OBS"
puts $lef [join $obstruction_lines \n]
puts $lef "  END"
puts $lef "END tbf"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts [format "abstract: %d pins, keep-out from %.3f %.3f left open" [llength [$block getBTerms]] \
  [microns [lindex $keepout_box 0]] [microns [lindex $keepout_box 1]]]
