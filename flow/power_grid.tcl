source [file join [file dirname [info script]] settings.tcl]
load_stage 01_floorplan

set block [ord::get_db_block]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Straps and pitches follow the static drop budget of the power grid specification. The M9 straps alternate VDD
# and VSS every 1.2 um. At a 4.8 um pitch the 6 um wide 32x46 register file got 11 via stacks a net and dropped 4.3%, so
# the pitch was halved to give every macro enough stacks.
set core [$block getCoreArea]
set row_height 0.27

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -offset [expr {$m9_pitch / 4}]

# The via arrays keep the cut pitch of the kit's V6 and V8 spacing rules on every level of each stack.
set cut_pitch 0.114
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch $cut_pitch

# macro supply pins on M4 up to the M9 straps
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid macros -layers {M4 M9} -cut_pitch $cut_pitch

pdngen -failed_via_report $layout_dir/02_power_grid.failed_vias.rpt

# macro stacks
# Each M9 strap that lies over a macro's M4 supply pin of its own net, wholly or in part, joins that pin by a
# stack. The stacks that the grid left out or removed are counted, and those under a strap across a pin's end, and a
# release that keeps its macros clear of the straps stops on any. A macro with no M4 pin of either net would give no
# stack to count, so the grid stops on it.
proc macro_stacks_missing {} {
  global m9_width m9_pitch
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set half [dbu [expr {$m9_width / 2}]]
  set first [expr {[$core xMin] + [dbu [expr {$m9_pitch / 4}]]}]
  set step [dbu [expr {$m9_pitch / 2}]]
  # stacks by net and strap, at the centre of their M4 via
  set stacks [dict create]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
        if {[[$via getBottomLayer] getName] eq "M4"} {
          set index [expr {round(double(([$sbox xMin] + [$sbox xMax]) / 2 - $first) / $step)}]
          dict lappend stacks $net_name,$index [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        }
      }
    }
  }
  set missing 0
  set expected 0
  set partial 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MY"}]
    set supply_pins {VDD 0 VSS 0}
    foreach mterm [$master getMTerms] {
      set net_name [$mterm getName]
      if {$net_name ni {VDD VSS}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach pin_box [$mpin getGeometry] {
          if {[[$pin_box getTechLayer] getName] ne "M4"} {
            continue
          }
          dict incr supply_pins $net_name
          if {$mirrored} {
            set x1 [expr {[$box xMax] - [$pin_box xMax]}]
            set x2 [expr {[$box xMax] - [$pin_box xMin]}]
          } else {
            set x1 [expr {[$box xMin] + [$pin_box xMin]}]
            set x2 [expr {[$box xMin] + [$pin_box xMax]}]
          }
          set y1 [expr {[$box yMin] + [$pin_box yMin]}]
          set y2 [expr {[$box yMin] + [$pin_box yMax]}]
          # the straps of the pin's net that lie over it, wholly or in part: VDD first, then alternating
          set index [expr {int(ceil(double($x1 - $half - $first) / $step))}]
          for {} {$first + $index * $step - $half < $x2} {incr index} {
            set centre [expr {$first + $index * $step}]
            if {($index % 2 == 0) != ($net_name eq "VDD")} {
              continue
            }
            if {$centre - $half < $x1 || $centre + $half > $x2} {
              incr partial
            }
            incr expected
            set found 0
            if {[dict exists $stacks $net_name,$index]} {
              foreach y [dict get $stacks $net_name,$index] {
                if {$y >= $y1 && $y <= $y2} {
                  set found 1
                  break
                }
              }
            }
            if {!$found} {
              incr missing
            }
          }
        }
      }
    }
    dict for {net_name count} $supply_pins {
      if {$count == 0} {
        error "macro [$inst getName] ([$master getName]) has no M4 pin of $net_name for the grid's stacks"
      }
    }
  }
  return [list $expected $missing $partial]
}
lassign [macro_stacks_missing] expected_stacks missing_stacks partial_stacks
puts "power grid: $missing_stacks of $expected_stacks macro supply stacks left out or removed,\
  $partial_stacks under a strap across a pin's end"
if {$macros_clear_of_straps && $missing_stacks + $partial_stacks > 0} {
  error "with the macros clear of the straps, the grid left out or removed $missing_stacks macro supply stacks and\
    $partial_stacks lie under a strap across a pin's end"
}

# more V5 cuts in the macro stacks
# The kit's M5 to M6 via rule gives one cut where both wires are at their minimum width, so every stack that pdngen
# draws holds a single V5 cut, the largest resistance between a macro pin and its M9 strap. Further cuts are set
# into the same M5 and M6 pads beside it at the cut pitch, where both pads enclose them, which leaves the metal of
# the stack as it is.
if {$macro_v5_cuts < 1 || $macro_v5_cuts > 3} {
  error "macro_v5_cuts is $macro_v5_cuts, not 1 to 3"
}
if {$macro_v5_cuts > 1} {
  set v5_side [dbu 0.011]
  set v5_end [dbu 0.025]
  set v5_offsets [lrange [list [dbu $cut_pitch] [dbu -$cut_pitch]] 0 [expr {$macro_v5_cuts - 2}]]

  set macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # pads and vias inside each macro
  set swires {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      set wire_index [llength $swires]
      lappend swires $swire
      foreach sbox [$swire getWires] {
        set x1 [$sbox xMin]
        set y1 [$sbox yMin]
        set x2 [$sbox xMax]
        set y2 [$sbox yMax]
        set key {}
        set macro_index 0
        foreach macro_box $macro_boxes {
          lassign $macro_box macro_x1 macro_y1 macro_x2 macro_y2
          if {$x1 >= $macro_x1 && $x2 <= $macro_x2 && $y1 >= $macro_y1 && $y2 <= $macro_y2} {
            set key $macro_index,$wire_index
            break
          }
          incr macro_index
        }
        if {$key eq {}} {
          continue
        }
        if {![$sbox isVia]} {
          set layer_name [[$sbox getTechLayer] getName]
          if {$layer_name in {M5 M6}} {
            dict lappend pads($key) "$layer_name [expr {($y1 + $y2) / 2}]" [list $x1 $y1 $x2 $y2]
          }
        } elseif {[$sbox getBlockVia] ne "NULL" && [[[$sbox getBlockVia] getBottomLayer] getName] eq "M5"} {
          lappend cuts($key) $sbox
        }
      }
    }
  }

  set added_cuts 0
  set single_stacks 0
  set v5_boxes [dict create]
  for {set macro_index 0} {$macro_index < [llength $macro_boxes]} {incr macro_index} {
    for {set wire_index 0} {$wire_index < [llength $swires]} {incr wire_index} {
      set key $macro_index,$wire_index
      if {![info exists cuts($key)]} {
        continue
      }
      set swire [lindex $swires $wire_index]
      set wire_pads {}
      if {[info exists pads($key)]} {
        set wire_pads $pads($key)
      }
      foreach cut $cuts($key) {
        set via [$cut getBlockVia]
        if {![dict exists $v5_boxes $via]} {
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "V5"} {
              dict set v5_boxes $via [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
          if {![dict exists $v5_boxes $via]} {
            error "via [$via getName] has no V5 cut"
          }
        }
        lassign [dict get $v5_boxes $via] cut_x1 cut_y1 cut_x2 cut_y2
        set x [expr {([$cut xMin] + [$cut xMax]) / 2}]
        set y [expr {([$cut yMin] + [$cut yMax]) / 2}]
        set added 0
        foreach offset $v5_offsets {
          set x1 [expr {$x + $offset + $cut_x1 - $v5_end}]
          set x2 [expr {$x + $offset + $cut_x2 + $v5_end}]
          set y1 [expr {$y + $cut_y1 - $v5_side}]
          set y2 [expr {$y + $cut_y2 + $v5_side}]
          set enclosed 1
          foreach layer_name {M5 M6} {
            set inside 0
            foreach pad [expr {[dict exists $wire_pads "$layer_name $y"] ? [dict get $wire_pads "$layer_name $y"] : {}}] {
              lassign $pad pad_x1 pad_y1 pad_x2 pad_y2
              if {$x1 >= $pad_x1 && $x2 <= $pad_x2 && $y1 >= $pad_y1 && $y2 <= $pad_y2} {
                set inside 1
              }
            }
            set enclosed [expr {$enclosed && $inside}]
          }
          if {$enclosed} {
            odb::dbSBox_create $swire $via [expr {$x + $offset}] $y [$cut getWireShapeType]
            incr added_cuts
            incr added
          }
        }
        if {$added == 0} {
          incr single_stacks
        }
      }
    }
  }
  puts "power grid: $added_cuts V5 cuts added to the macro stacks, $single_stacks stacks too narrow for more"
}

# M8 mesh
# pdngen takes an M8 strap as a blockage for every rail stack under it, which leaves those rails unconnected, so the
# M8 straps are drawn here instead. Each lies centred on a rail of its own net (VSS on the even row boundaries, VDD
# on the odd ones) and overlaps the M8 pads of that rail's stacks, which join it to every M9 strap of its net. It is
# narrow enough that the stacks of the rails of the other net, 0.27 um away, keep their spacing. The straps stop at
# the keep-out and short of the macros, whose own stacks they would meet.
set m8_width 0.288
set m8_pitch [expr {40 * $row_height}]
set m8_clearance 0.3
set m8 [[[ord::get_db] getTech] findLayer M8]
set core_x1 [$core xMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M8"} {
    set keepout_x1 [$box xMin]
    set keepout_y1 [$box yMin]
  }
}
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_spans [list [expr {[$box xMin] - [dbu $m8_clearance]}] [expr {[$box yMin] - [dbu $m8_clearance]}] \
      [expr {[$box xMax] + [dbu $m8_clearance]}] [expr {[$box yMax] + [dbu $m8_clearance]}]]
  }
}
set m8_straps 0
foreach {net_name first_row} {VDD 9 VSS 30} {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  for {set centre [expr {[$core yMin] + [dbu [expr {$first_row * $row_height}]]}]} {$centre < $core_y2} \
      {incr centre [dbu $m8_pitch]} {
    set y1 [expr {$centre - [dbu $m8_width] / 2}]
    set y2 [expr {$centre + [dbu $m8_width] / 2}]
    set end [expr {$y2 > $keepout_y1 ? $keepout_x1 : $core_x2}]
    set pieces [list [list $core_x1 $end]]
    foreach span [lsort -integer -index 0 $macro_spans] {
      lassign $span macro_x1 macro_y1 macro_x2 macro_y2
      if {$y2 <= $macro_y1 || $y1 >= $macro_y2} {
        continue
      }
      set cut {}
      foreach piece $pieces {
        lassign $piece x1 x2
        if {$macro_x1 > $x1} {
          lappend cut [list $x1 [expr {min($x2, $macro_x1)}]]
        }
        if {$macro_x2 < $x2} {
          lappend cut [list [expr {max($x1, $macro_x2)}] $x2]
        }
      }
      set pieces $cut
    }
    foreach piece $pieces {
      lassign $piece x1 x2
      if {$x2 - $x1 > [dbu $m9_pitch]} {
        odb::dbSBox_create $swire $m8 $x1 $y1 $x2 $y2 STRIPE
        incr m8_straps
      }
    }
  }
}
puts "power grid: $m8_straps M8 straps"

# nothing of the grid in the keep-out
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] > $keepout_x1 && [$sbox yMax] > $keepout_y1} {
        error "$net_name shape at [microns [$sbox xMin]] [microns [$sbox yMin]] reaches into the keep-out"
      }
    }
  }
}

# checks
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Drop estimate with the macros at the power budget of the power grid specification. The kit gives M8 and M9 no
# resistance, so they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.003
  }
}
analyze_power_grid -net VDD -voltage_file $layout_dir/02_power_grid.VDD.csv
analyze_power_grid -net VSS -voltage_file $layout_dir/02_power_grid.VSS.csv

save_stage 02_power_grid
