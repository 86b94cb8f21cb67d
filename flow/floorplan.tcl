source [file join [file dirname [info script]] settings.tcl]

# kit and netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_views SS
read_verilog $netlist
link_design tbf
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# area of the scan netlist
# Every flop outside the reset synchronizers becomes its SDFH twin in the next stage, so it is counted at that size.
proc scan_candidate {inst} {
  set name [$inst getName]
  expr {[string match DFFHQN* [[$inst getMaster] getName]] && ![string match u_reset_core.* $name]
        && ![string match u_reset_apb.* $name]}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[scan_candidate $inst]} {
    set master [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# spare kits
# A release that places its kits with the design counts them in the occupied area.
set kit_area 0.0
if {$spare_kits > 0} {
  foreach kind [concat TIELO $spare_kit] {
    set master [$db findMaster [expr {$kind eq "TIELO" ? "TIELOx1" : $kind}]_ASAP7_75t_R]
    set kit_area [expr {$kit_area + $spare_kits * [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $kit_area}]
}

# outline
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
if {$keepout_size eq {}} {
  # The keep-out takes a twelfth of the core. Rows come in threes and sites in fours, so that the keep-out edges
  # fall on the row and site grid, and the width is then chosen for the utilization.
  set free_share [expr {1.0 - $keepout_width_share * $keepout_height_share}]
  set core_needed [expr {($cell_area + $macro_area) / $target_utilization / $free_share}]
  set rows [expr {3 * round(sqrt($core_needed / $aspect_ratio) / $row_height / 3)}]
  set sites [expr {4 * round($core_needed / ($rows * $row_height) / $site_width / 4)}]
} else {
  # The keep-out has a size of its own, so the core is the occupied area over the utilization plus the keep-out,
  # snapped to rows and sites.
  lassign $keepout_size keepout_width keepout_height
  set core_needed [expr {($cell_area + $macro_area) / $target_utilization + $keepout_width * $keepout_height}]
  set rows [expr {round(sqrt($core_needed / $aspect_ratio) / $row_height)}]
  set sites [expr {round($core_needed / ($rows * $row_height) / $site_width)}]
}
puts [format "outline for %.0f%%: %d rows by %d sites, core %.3f x %.3f um, die %.1f um2" \
  [expr {100 * $target_utilization}] $rows $sites [expr {$sites * $site_width}] [expr {$rows * $row_height}] \
  [expr {($sites * $site_width + 2 * $core_margin) * ($rows * $row_height + 2 * $core_margin)}]]

# Once fixed, the outline is the frozen one, whatever the netlist's area, and the utilization is only reported
# against it.
if {[info exists frozen_rows]} {
  set rows $frozen_rows
  set sites $frozen_sites
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

set core_x1 $core_margin
set core_y1 $core_margin
set core_x2 [expr {$core_x1 + $core_width}]
set core_y2 [expr {$core_y1 + $core_height}]
set die_x2 [expr {$core_x2 + $core_margin}]
set die_y2 [expr {$core_y2 + $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_x2 $die_y2] -core_area [list $core_x1 $core_y1 $core_x2 $core_y2] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# keep-out in the northeast corner
lassign [keepout_grid $sites $rows $site_width $row_height] keepout_sites keepout_rows
if {4 * $keepout_sites < $sites || 3 * $keepout_rows < $rows} {
  error "the keep-out of $keepout_sites sites by $keepout_rows rows does not cover a quarter of $sites sites by a third of $rows rows"
}
set keepout_x1 [expr {$core_x2 - $keepout_sites * $site_width}]
set keepout_y1 [expr {$core_y2 - $keepout_rows * $row_height}]
set keepout_area [expr {($core_x2 - $keepout_x1) * ($core_y2 - $keepout_y1)}]

# Rows in the keep-out band are cut back to its west edge, since tapcell cuts rows only around macros. So is the row
# just below it, whose top rail would run along the keep-out edge, where no via stack can reach that rail.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] < $keepout_y1 - $row_height - 0.001} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set x [$box xMin]
  set y [$box yMin]
  set orient [$row getOrient]
  set kept [expr {round(($keepout_x1 - [microns $x]) / $site_width)}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $x $y $orient HORIZONTAL $kept [$row_site getWidth]
}

# The blockages run out to the die edge, so that the margin beside the keep-out stays empty too.
odb::dbBlockage_create $block [dbu $keepout_x1] [dbu $keepout_y1] [dbu $die_x2] [dbu $die_y2]
foreach layer $all_metals {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] \
    [dbu $keepout_x1] [dbu $keepout_y1] [dbu $die_x2] [dbu $die_y2]
}

# macros
proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro query $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}
proc macro_size {inst} {
  set master [$inst getMaster]
  list [microns [$master getWidth]] [microns [$master getHeight]]
}
# N keeps the pins on the west edge, FN turns them east. The position is taken down to the site and row grid,
# and place_macro then moves the macro by less than a track to put its pins on the M4 tracks.
proc put_macro {inst x y orient} {
  global site_width row_height macros_clear_of_straps
  set x [expr {floor($x / $site_width + 1e-6) * $site_width}]
  set y [expr {floor($y / $row_height + 1e-6) * $row_height}]
  if {$macros_clear_of_straps} {
    set x [clear_of_straps $x [lindex [macro_size $inst] 0]]
  }
  set orientation [dict get {N R0 FN MY} $orient]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# The core grid's M9 straps run north to south, centred every half pitch from a quarter pitch east of the core's
# west edge. A macro edge under a strap leaves the macro's supply pins there with a part of a stack or none, so a
# release that asks for it moves each macro by whole sites, the least way east or west within a strap pitch, until
# both its edges lie two sites clear of every strap, more than any macro sets its supply pins in from its edges.
proc strap_crossed {x} {
  global core_x1 m9_pitch m9_width site_width
  set step [expr {$m9_pitch / 2}]
  set first [expr {$core_x1 + $m9_pitch / 4}]
  set nearest [expr {$first + round(($x - $first) / $step) * $step}]
  expr {abs($x - $nearest) < $m9_width / 2 + 2 * $site_width - 1e-6}
}
proc clear_of_straps {x width} {
  global m9_pitch site_width core_x1 core_x2
  set limit [expr {int($m9_pitch / $site_width)}]
  for {set shift 0} {$shift < $limit} {incr shift} {
    foreach step [lsort -integer -unique [list $shift -$shift]] {
      set moved [expr {$x + $step * $site_width}]
      if {$moved < $core_x1 - 1e-6 || $moved + $width > $core_x2 + 1e-6} {
        continue
      }
      if {![strap_crossed $moved] && ![strap_crossed [expr {$moved + $width}]]} {
        return $moved
      }
    }
  }
  error "no place within a strap pitch of $x um keeps both edges of a $width um macro clear of the M9 straps"
}

set input_buffer [find_macro u_input_buffer.*u_macro]
set fft_delays [list [find_macro u_fft.u_stage1.*u_macro] [find_macro u_fft.u_stage2.*u_macro] \
  [find_macro u_fft.u_stage3.*u_macro]]
set reorder_west [find_macro u_reorder.u_ram0*u_macro]
set reorder_east [find_macro u_reorder.u_ram1*u_macro]
set slope_table [find_macro u_weight_gen.*u_macro]

# input buffer in the northwest corner, pins east to the framing logic
lassign [macro_size $input_buffer] width height
put_macro $input_buffer $core_x1 [expr {$core_y2 - $height}] FN
set input_buffer_east [expr {$core_x1 + $width}]

# The FFT band between the input buffer and the keep-out gives each macro stage a quarter. Each delay macro sits at
# the east end of its quarter with its pins facing west to its butterfly, and stages 4 to 8 take the last quarter.
set fft_column [expr {($keepout_x1 - $input_buffer_east) / 4}]
set stage 0
foreach delay $fft_delays {
  incr stage
  lassign [macro_size $delay] width height
  put_macro $delay [expr {$input_buffer_east + $stage * $fft_column - $width}] [expr {$core_y2 - $height}] N
}

# reorder pair at the centre, pins facing each other across a channel for the reorder logic
set reorder_channel [expr {2 * ($macro_halo_x + $pin_edge_rows) + $channel_margin}]
set core_centre_x [expr {($core_x1 + $core_x2) / 2}]
set core_centre_y [expr {($core_y1 + $core_y2) / 2}]
lassign [macro_size $reorder_west] width height
set reorder_x1 [expr {$core_centre_x - $reorder_channel / 2 - $width}]
put_macro $reorder_west $reorder_x1 [expr {$core_centre_y - $height / 2}] FN
put_macro $reorder_east [expr {$core_centre_x + $reorder_channel / 2}] [expr {$core_centre_y - $height / 2}] N

# slope table on the south edge, pins east toward the lanes, a channel of rows short of the reorder pair
lassign [macro_size $slope_table] width height
set slope_channel [expr {2 * $macro_halo_x + $pin_edge_rows + $channel_margin}]
set slope_x1 [expr {$reorder_x1 - $slope_channel - $width}]
put_macro $slope_table $slope_x1 $core_y1 FN

# pin edges
# Each macro needs rows beyond its halo along its pin edge, clear of the core edge, the keep-out and other macros.
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 - 0.001 && $bx1 < $ax2 - 0.001 && $ay1 < $by2 - 0.001 && $by1 < $ay2 - 0.001}
}
proc inst_box {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
set macros [concat [list $input_buffer] $fft_delays [list $reorder_west $reorder_east $slope_table]]
foreach macro $macros {
  lassign [inst_box $macro] x1 y1 x2 y2
  if {[$macro getOrient] eq "R0"} {
    set strip [list [expr {$x1 - $macro_halo_x - $pin_edge_rows}] $y1 $x1 $y2]
  } else {
    set strip [list $x2 $y1 [expr {$x2 + $macro_halo_x + $pin_edge_rows}] $y2]
  }
  set blocked [expr {[lindex $strip 0] < $core_x1 || [lindex $strip 2] > $core_x2}]
  if {[overlaps $strip [list $keepout_x1 $keepout_y1 $core_x2 $core_y2]]} {
    set blocked 1
  }
  foreach other $macros {
    if {$other ne $macro && [overlaps $strip [inst_box $other]]} {
      set blocked 1
    }
  }
  if {$blocked} {
    error "the pin edge of [$macro getName] has less than $pin_edge_rows um of rows"
  }
  if {$macros_clear_of_straps && ([strap_crossed $x1] || [strap_crossed $x2])} {
    error "an M9 strap lies within two sites of an edge of [$macro getName] at $x1 to $x2 um"
  }
  puts [format "macro %-45s %-3s at %7.3f %7.3f" [$macro getName] [$macro getOrient] $x1 $y1]
}

# taps and end caps, rows cut around each macro with its halo
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Every site must lie within the tap rule of a tap in its own row, which also covers both of its wells.
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taps_by_row [$box yMin] [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  }
}
set worst_tap_distance 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_x1 [microns [$box xMin]]
  set row_x2 [microns [$box xMax]]
  if {![dict exists $taps_by_row [$box yMin]]} {
    error "row [$row getName] has no tap"
  }
  set centres [lsort -real [dict get $taps_by_row [$box yMin]]]
  set previous {}
  set distance 0.0
  foreach centre $centres {
    if {$centre < $row_x1 || $centre > $row_x2} {
      continue
    }
    if {$previous eq {}} {
      set distance [expr {max($distance, $centre - $row_x1)}]
    } else {
      set distance [expr {max($distance, ($centre - $previous) / 2)}]
    }
    set previous $centre
  }
  if {$previous eq {}} {
    error "row [$row getName] has no tap"
  }
  set distance [expr {max($distance, $row_x2 - $previous)}]
  set worst_tap_distance [expr {max($worst_tap_distance, $distance)}]
}
if {$worst_tap_distance > $tap_rule} {
  error "a site lies $worst_tap_distance um from the nearest tap"
}

# pins
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
proc bus_order {names} {
  lsort -command {apply {{a b} {
    regexp {^(.*?)(?:\[(\d+)\])?$} $a -> a_base a_bit
    regexp {^(.*?)(?:\[(\d+)\])?$} $b -> b_base b_bit
    if {$a_base ne $b_base} {
      return [string compare $a_base $b_base]
    }
    expr {($a_bit eq "" ? 0 : $a_bit) - ($b_bit eq "" ? 0 : $b_bit)}
  }}} $names
}

# Each group has an edge and a region on it: the carrier on the west edge just south of the input buffer, the element
# ports on the east edge below the keep-out, port 0 southmost with each port's valid, frame, I and Q together, APB
# and scan on the south edge, APB westmost, and the clocks and resets central on the south edge.
set carrier_pins [ports carrier_*]
set carrier_top [expr {$core_y2 - [lindex [macro_size $input_buffer] 1] - $macro_halo_y}]
set carrier_bottom [expr {$carrier_top - 0.5 * [llength $carrier_pins]}]

set element_pins {}
for {set port 0} {$port < 8} {incr port} {
  lappend element_pins "elem_valid\[$port\]" "elem_frame\[$port\]"
  for {set bit [expr {12 * $port}]} {$bit < 12 * $port + 12} {incr bit} {
    lappend element_pins "elem_i\[$bit\]"
  }
  for {set bit [expr {12 * $port}]} {$bit < 12 * $port + 12} {incr bit} {
    lappend element_pins "elem_q\[$bit\]"
  }
}
if {[llength $element_pins] != [llength [ports elem_*]]} {
  error "element ports: [llength [ports elem_*]] in the netlist, [llength $element_pins] expected"
}
set element_top [expr {$keepout_y1 - 1.0}]

set apb_pins [bus_order [ports apb_*]]
set scan_pins [bus_order [ports scan_*]]
set clock_pins [concat [ports clk_*] [ports rst_*]]
set clock_x1 [expr {$core_centre_x - 3.0}]
set clock_x2 [expr {$core_centre_x + 3.0}]

set placed_pins [llength [concat $carrier_pins $element_pins $apb_pins $scan_pins $clock_pins]]
if {$placed_pins != [llength [$block getBTerms]]} {
  error "$placed_pins of [llength [$block getBTerms]] ports have a side"
}

# The side of a pin and its place along that side, in a DEF's units, from the DEF's text.
proc pin_sides {text} {
  if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> x1 y1 x2 y2]} {
    error "no die area read"
  }
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text]} {
    error "no pins read"
  }
  set sides [dict create]
  foreach pin [regexp -all -inline {\n\s+- [^;]+;} $pins_text] {
    if {![string match "*USE SIGNAL*" $pin]} {
      continue
    }
    if {![regexp {^\s+- (\S+) .*\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ PLACED \( (-?\d+) (-?\d+) \) N ;$} \
        [string trim $pin "\n"] -> name px1 py1 px2 py2 x y]} {
      error "pin not read: [string trim $pin]"
    }
    set centre_x [expr {$x + ($px1 + $px2) / 2}]
    set centre_y [expr {$y + ($py1 + $py2) / 2}]
    if {$x + $px1 <= $x1} {
      dict set sides $name [list west $centre_y]
    } elseif {$x + $px2 >= $x2} {
      dict set sides $name [list east $centre_y]
    } elseif {$y + $py1 <= $y1} {
      dict set sides $name [list south $centre_x]
    } elseif {$y + $py2 >= $y2} {
      dict set sides $name [list north $centre_x]
    } else {
      error "pin $name at $x $y lies on no side"
    }
  }
  return $sides
}
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
# The pins of each side of a layout, from west to east or from south to north.
proc side_orders {sides} {
  set orders [dict create]
  foreach side {west east south north} {
    set along {}
    dict for {name place} $sides {
      if {[lindex $place 0] eq $side} {
        lappend along [list $name [lindex $place 1]]
      }
    }
    dict set orders $side [lmap pair [lsort -integer -index 1 $along] {lindex $pair 0}]
  }
  return $orders
}

if {$pin_order_layout eq {}} {
  set_io_pin_constraint -pin_names $carrier_pins -region left:$carrier_bottom-$carrier_top
  set_io_pin_constraint -pin_names $element_pins -region right:$core_y1-$element_top
  set_io_pin_constraint -pin_names $element_pins -group -order
  set_io_pin_constraint -pin_names [concat $apb_pins $scan_pins] -region bottom:$core_x1-[expr {$slope_x1 - 1.0}]
  set_io_pin_constraint -pin_names [concat $apb_pins $scan_pins] -group -order
  set_io_pin_constraint -pin_names $clock_pins -region bottom:$clock_x1-$clock_x2
} else {
  # A release on an outline of its own keeps the pins of every edge in the order that the given layout has them.
  # Each group is placed as an ordered group in that order, which the pin placer lays out west to east on the south
  # edge and south to north on the east and west edges. The APB and scan group may run east along the south edge up
  # to the clock pins.
  set earlier [side_orders [pin_sides [read_text $pin_order_layout]]]
  set apb_x2 [expr {$apb_pins_to_clocks ? $clock_x1 - 1.0 : $slope_x1 - 1.0}]
  foreach {group side region} [list \
      $carrier_pins west left:$carrier_bottom-$carrier_top \
      $element_pins east right:$core_y1-$element_top \
      [concat $apb_pins $scan_pins] south bottom:$core_x1-$apb_x2 \
      $clock_pins south bottom:$clock_x1-$clock_x2] {
    set ordered {}
    foreach name [dict get $earlier $side] {
      if {$name in $group} {
        lappend ordered $name
      }
    }
    if {[llength $ordered] != [llength $group]} {
      error "[llength $ordered] of [llength $group] pins of the group of [lindex $group 0] lie on the $side edge of $pin_order_layout"
    }
    set_io_pin_constraint -pin_names $ordered -region $region
    set_io_pin_constraint -pin_names $ordered -group -order
  }
}
# A release laid out anew on the frozen outline takes every signal pin from the given layout, shape for shape.
if {$pin_layout eq {}} {
  place_pins -hor_layers M4 -ver_layers M5 -exclude top:* -exclude right:$element_top-$die_y2 -min_distance 2 \
    -min_distance_in_tracks
  if {$pin_order_layout ne {}} {
    set tmp_def $layout_dir/01_floorplan.pins.def
    write_def $tmp_def
    set placed [side_orders [pin_sides [read_text $tmp_def]]]
    file delete $tmp_def
    foreach side {west east south north} {
      if {[dict get $placed $side] ne [dict get $earlier $side]} {
        puts "placed: [dict get $placed $side]"
        puts "earlier: [dict get $earlier $side]"
        error "the pins of the $side edge are not in the order of $pin_order_layout"
      }
    }
    puts "pins: every edge in the order of $pin_order_layout"
  }
} else {
  set layout_file [open $pin_layout]
  set text [read $layout_file]
  close $layout_file
  regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> units
  regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_text
  set taken 0
  foreach pin [regexp -all -inline {\n\s+- [^;]+;} $pins_text] {
    if {[string match "*USE SIGNAL*" $pin]} {
      if {![regexp {^\s+- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*\+ PLACED \( (-?\d+) (-?\d+) \) N ;$} \
          [string trim $pin "\n"] -> name layer x1 y1 x2 y2 x y]} {
        error "pin not read from $pin_layout: [string trim $pin]"
      }
      place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]] \
        -pin_size [list [expr {double($x2 - $x1) / $units}] [expr {double($y2 - $y1) / $units}]] -force_to_die_boundary
      incr taken
    }
  }
  if {$taken != [llength [$block getBTerms]]} {
    error "$taken of [llength [$block getBTerms]] pins taken from $pin_layout"
  }
}

# figures
set tap_area 0.0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lassign [macro_size $inst] width height
    set tap_area [expr {$tap_area + $width * $height}]
  }
}
set core_area [expr {$core_width * $core_height}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2), aspect %.4f" \
  $die_x2 $die_y2 $core_width $core_height $core_area [expr {$core_width / $core_height}]]
puts [format "keep-out %.3f x %.3f um (%.1f um2) from %.3f %.3f" \
  [expr {$core_x2 - $keepout_x1}] [expr {$core_y2 - $keepout_y1}] $keepout_area $keepout_x1 $keepout_y1]
puts [format "scan netlist cells %.1f um2, macros %.1f um2, taps %.1f um2, worst tap distance %.2f um" \
  $cell_area $macro_area $tap_area $worst_tap_distance]
puts [format "utilization %.2f%% of the core less the keep-out, %.2f%% as sign-off reads it (taps on the whole core)" \
  [expr {100 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}] \
  [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]]

save_stage 01_floorplan
