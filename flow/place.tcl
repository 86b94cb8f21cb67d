source [file join [file dirname [info script]] settings.tcl]
load_stage 03_scan_insert

set_routing_layers -signal [join $signal_layers -]

# Row fill: the movable cells against the rows left after the keep-out, the macros with their halos and the taps.
# Global placement's target density stands above it, with room to spread.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set tap_area 0.0
set movable_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    set movable_area [expr {$movable_area + $area}]
  }
}
set free_rows [expr {[microns [microns [expr {$row_area - $tap_area}]]]}]
set movable_area [microns [microns $movable_area]]
puts [format "row fill: %.1f um2 of movable cells in %.1f um2 of rows less taps, %.1f%%, target density %.2f" \
  $movable_area $free_rows [expr {100 * $movable_area / $free_rows}] $placement_density]
if {$movable_area / $free_rows > $placement_density} {
  error "the target density $placement_density lies below the row fill"
}

global_placement -timing_driven -density $placement_density

# spare kits by logic density
# The core is cut into bins of about 12 um. A share of the kits goes to the bins that hold most of the APB and
# status registers, and the rest to every bin in proportion to its logic area, each at the centre of that logic.
if {$spare_kits > 0} {
  set core [$block getCoreArea]
  set bin [dbu 12.0]
  set row_height [dbu 0.27]
  set apb_kits [expr {$spare_apb_kits eq {} ? $spare_kits / 9 : $spare_apb_kits}]
  set logic_kits [expr {$spare_kits - $apb_kits}]
  set apb_pattern {^u_(apb|regs|core_status|config_cdc|slope_cdc|status_cdc|reset_apb)\.}

  # A release may keep the kits out of the corner west of the slope table and below the input buffer, where the APB
  # and scan pins meet the slope table, so that they go to less crowded rows.
  set clear_box {}
  if {$spare_clear_southwest} {
    set slope_box {}
    set buffer_box {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        if {[string match u_weight_gen.*u_macro [$inst getName]]} {
          set slope_box [$inst getBBox]
        } elseif {[string match u_input_buffer.*u_macro [$inst getName]]} {
          set buffer_box [$inst getBBox]
        }
      }
    }
    if {$slope_box eq {} || $buffer_box eq {}} {
      error "the slope table or the input buffer macro is missing"
    }
    set clear_box [list [$core xMin] [$core yMin] [$slope_box xMin] [$buffer_box yMin]]
  }

  array set logic {}
  array set logic_x {}
  array set logic_y {}
  array set apb {}
  array set apb_x {}
  array set apb_y {}
  set total 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match ${spare_prefix}* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {$x + [$master getWidth] / 2}]
    set y [expr {$y + [$master getHeight] / 2}]
    set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
    if {$clear_box ne {}} {
      lassign $clear_box clear_x1 clear_y1 clear_x2 clear_y2
      set bin_x [expr {[$core xMin] + ([lindex $key 0] + 0.5) * $bin}]
      set bin_y [expr {[$core yMin] + ([lindex $key 1] + 0.5) * $bin}]
      if {$bin_x < $clear_x2 && $bin_y < $clear_y2} {
        continue
      }
    }
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    foreach kind {logic apb} {
      if {$kind eq "apb" && ![regexp $apb_pattern [$inst getName]]} {
        continue
      }
      if {![info exists ${kind}($key)]} {
        set ${kind}($key) 0.0
        set ${kind}_x($key) 0.0
        set ${kind}_y($key) 0.0
      }
      set ${kind}($key) [expr {[set ${kind}($key)] + $area}]
      set ${kind}_x($key) [expr {[set ${kind}_x($key)] + $area * $x}]
      set ${kind}_y($key) [expr {[set ${kind}_y($key)] + $area * $y}]
    }
    set total [expr {$total + $area}]
  }

  # kits per bin, by the largest remainder
  set shares {}
  set given 0
  foreach key [lsort -dictionary [array names logic]] {
    set exact [expr {$logic_kits * $logic($key) / $total}]
    set count($key) [expr {int($exact)}]
    incr given $count($key)
    lappend shares [list $key [expr {$exact - $count($key)}]]
  }
  foreach share [lrange [lsort -real -decreasing -index 1 $shares] 0 [expr {$logic_kits - $given - 1}]] {
    incr count([lindex $share 0])
  }

  set places {}
  foreach key [lsort -dictionary [array names count]] {
    for {set index 0} {$index < $count($key)} {incr index} {
      lappend places [list logic $key [expr {round($logic_x($key) / $logic($key))}] \
        [expr {round($logic_y($key) / $logic($key)) + (2 * $index - $count($key) + 1) * 2 * $row_height}]]
    }
  }
  set apb_bins {}
  foreach key [array names apb] {
    lappend apb_bins [list $key $apb($key)]
  }
  set apb_bins [lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $apb_bins]]
  for {set index 0} {$index < $apb_kits} {incr index} {
    set key [lindex $apb_bins [expr {$index % [llength $apb_bins]}] 0]
    set round [expr {$index / [llength $apb_bins]}]
    lappend places [list apb $key [expr {round($apb_x($key) / $apb($key))}] \
      [expr {round($apb_y($key) / $apb($key)) + $round * 4 * $row_height}]]
  }

  set report [open $layout_dir/spare_kits.txt w]
  puts $report "kit share bin x_um y_um"
  set index 0
  foreach place $places {
    lassign $place kind key x y
    set kit [list [$block findInst [format "%stielo_%02d" $spare_prefix $index]]]
    foreach cell $spare_kit {
      lappend kit [$block findInst [format "%s%s_%02d" $spare_prefix [string tolower $cell] $index]]
    }
    place_spare_kit $kit $x $y
    puts $report [format "%02d %s %s %.3f %.3f" $index $kind [join $key :] [microns $x] [microns $y]]
    incr index
  }
  close $report
  puts "spares: $logic_kits kits by logic density, $apb_kits beside the APB and status registers"
}

save_stage 04_place
