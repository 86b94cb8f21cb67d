source [file join [file dirname [info script]] settings.tcl]

set placed_def $layout_dir/06_detail_place.def
if {[info exists ::env(PLACED_DEF)]} {
  set placed_def $::env(PLACED_DEF)
}
set scan_def $layout_dir/03_scan_insert.def
if {[info exists ::env(SCAN_DEF)]} {
  set scan_def $::env(SCAN_DEF)
}

set misses 0
proc miss {message} {
  global misses
  incr misses
  puts "MISS $message"
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $placed_def

set db [ord::get_db]
set block [ord::get_db_block]
set tolerance 0.001

proc box_um {box} {
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}
proc overlaps {a b} {
  global tolerance
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 - $tolerance && $bx1 < $ax2 - $tolerance && $ay1 < $by2 - $tolerance && $by1 < $ay2 - $tolerance}
}

# outline
lassign [box_um [$block getDieArea]] die_x1 die_y1 die_x2 die_y2
lassign [box_um [$block getCoreArea]] core_x1 core_y1 core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]
set aspect [expr {$core_width / $core_height}]
foreach {die core} [list $core_x1 $die_x1 $core_y1 $die_y1 $die_x2 $core_x2 $die_y2 $core_y2] {
  if {abs($die - $core - $core_margin) > $tolerance} {
    miss [format "die %.3f %.3f %.3f %.3f is not the core with a margin of %.2f um" \
      $die_x1 $die_y1 $die_x2 $die_y2 $core_margin]
    break
  }
}
if {abs($aspect / $aspect_ratio - 1) > 0.02} {
  miss [format "core aspect %.4f, not %.2f within 2%%" $aspect $aspect_ratio]
}

# keep-out
# The size given in the settings, or on the frozen outline its shares of the core. Either way it must cover the
# northeast quarter of the width by a third of the height.
if {$keepout_size eq {}} {
  set keepout_x1 [expr {$core_x2 - $keepout_width_share * $core_width}]
  set keepout_y1 [expr {$core_y2 - $keepout_height_share * $core_height}]
} else {
  lassign $keepout_size keepout_width keepout_height
  set keepout_x1 [expr {$core_x2 - $keepout_width}]
  set keepout_y1 [expr {$core_y2 - $keepout_height}]
}
if {$core_x2 - $keepout_x1 < $core_width / 4 - $tolerance || $core_y2 - $keepout_y1 < $core_height / 3 - $tolerance} {
  miss [format "keep-out %.3f x %.3f um does not cover a quarter of the core width by a third of its height (%.3f x %.3f um)" \
    [expr {$core_x2 - $keepout_x1}] [expr {$core_y2 - $keepout_y1}] [expr {$core_width / 4}] [expr {$core_height / 3}]]
}
set keepout [list $keepout_x1 $keepout_y1 $die_x2 $die_y2]
set keepout_area [expr {($core_x2 - $keepout_x1) * ($core_y2 - $keepout_y1)}]

foreach row [$block getRows] {
  if {[overlaps [box_um [$row getBBox]] $keepout]} {
    miss "row [$row getName] reaches into the keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [overlaps [box_um [$inst getBBox]] $keepout]} {
    miss "instance [$inst getName] lies in the keep-out"
  }
}
set blocked_layers {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  lassign [box_um $box] x1 y1 x2 y2
  if {$x1 <= $keepout_x1 + $tolerance && $y1 <= $keepout_y1 + $tolerance && $x2 >= $core_x2 && $y2 >= $core_y2} {
    lappend blocked_layers [[$box getTechLayer] getName]
  }
}
foreach layer $all_metals {
  if {$layer ni $blocked_layers} {
    miss "no routing blockage over the keep-out on $layer"
  }
}
set placement_blocked 0
foreach blockage [$block getBlockages] {
  lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
  if {$x1 <= $keepout_x1 + $tolerance && $y1 <= $keepout_y1 + $tolerance && $x2 >= $core_x2 && $y2 >= $core_y2} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  miss "no placement blockage over the keep-out"
}

# supply shapes: rails on the rail layers, straps on the power layers, nothing in the keep-out
set strap_layers [concat $rail_layers $power_layers]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        lassign [box_um $sbox] x1 y1 x2 y2
        set where [list $x1 $y1 $x2 $y2]
      } else {
        set where [box_um $sbox]
        set layer [[$sbox getTechLayer] getName]
        # patches that the grid adds to its via stacks for minimum area
        if {$layer ni $strap_layers && [$sbox getWireShapeType] ne "DRCFILL"} {
          miss "[$net getName] strap on $layer at [lrange $where 0 1]"
        }
      }
      if {[overlaps $where $keepout]} {
        miss "[$net getName] shape at [lrange $where 0 1] lies in the keep-out"
      }
    }
  }
}

# signal wires, read from the DEF, on the signal layers and out of the keep-out
set signal_metals [lrange $all_metals 0 [lsearch $all_metals [lindex $signal_layers 1]]]
set def [open $placed_def]
set in_nets 0
set wire_segments 0
while {[gets $def line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  }
  if {!$in_nets} {
    continue
  }
  foreach {match layer points} [regexp -all -inline {(?:ROUTED|NEW) (\S+)((?: \( [-0-9* ]+ \))+)} $line] {
    if {$layer ni $signal_metals} {
      miss "signal wire on $layer: [string trim $match]"
    }
    set xs {}
    set ys {}
    set last_x 0
    set last_y 0
    foreach {_ x y} [regexp -all -inline {\( (\S+) (\S+)} $points] {
      if {$x eq "*"} { set x $last_x }
      if {$y eq "*"} { set y $last_y }
      lappend xs [microns $x]
      lappend ys [microns $y]
      set last_x $x
      set last_y $y
    }
    set xs [lsort -real $xs]
    set ys [lsort -real $ys]
    set segment [list [lindex $xs 0] [lindex $ys 0] [lindex $xs end] [lindex $ys end]]
    lassign $segment x1 y1 x2 y2
    if {$x2 > $keepout_x1 + $tolerance && $y2 > $keepout_y1 + $tolerance} {
      miss "signal wire in the keep-out: [string trim $match]"
    }
    incr wire_segments
  }
}
close $def

# pins
set element_order {}
for {set port 0} {$port < 8} {incr port} {
  lappend element_order "elem_valid\[$port\]" "elem_frame\[$port\]"
  for {set bit [expr {12 * $port}]} {$bit < 12 * $port + 12} {incr bit} {
    lappend element_order "elem_i\[$bit\]"
  }
  for {set bit [expr {12 * $port}]} {$bit < 12 * $port + 12} {incr bit} {
    lappend element_order "elem_q\[$bit\]"
  }
}
set core_centre_x [expr {($core_x1 + $core_x2) / 2}]
set element_heights [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    miss "port $name has no pin"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      lassign [box_um $box] x1 y1 x2 y2
      if {$x1 <= $die_x1 + $tolerance} {
        set side west
      } elseif {$x2 >= $die_x2 - $tolerance} {
        set side east
      } elseif {$y1 <= $die_y1 + $tolerance} {
        set side south
      } elseif {$y2 >= $die_y2 - $tolerance} {
        set side north
      } else {
        set side inside
      }
      if {[overlaps [list $x1 $y1 $x2 $y2] $keepout]} {
        miss "pin $name lies in the keep-out"
      }
      if {$name in {VDD VSS}} {
        if {$layer ni $power_layers} {
          miss "supply pin $name on $layer"
        }
        continue
      }
      if {$layer ni $signal_metals} {
        miss "pin $name on $layer"
      }
      switch -glob $name {
        carrier_* { set wanted west }
        elem_* {
          set wanted east
          dict set element_heights $name $y1
        }
        apb_* - scan_* {
          set wanted south
          if {$x2 > $core_centre_x} {
            miss "pin $name lies east of the centre"
          }
        }
        clk_* - rst_* {
          set wanted south
          if {abs(($x1 + $x2) / 2 - $core_centre_x) > 0.1 * $core_width} {
            miss "pin $name is not central"
          }
        }
        default { set wanted none }
      }
      if {$side ne $wanted} {
        miss "pin $name on the $side side, not $wanted"
      }
    }
  }
}
set by_height [lsort -real -stride 2 -index 1 [dict get $element_heights]]
set sorted_names {}
foreach {name height} $by_height {
  lappend sorted_names $name
}
if {$sorted_names ne $element_order} {
  miss "element pins are not in port order from the south"
}

# macros
# Orientation as designed, and rows in front of every pin edge.
set macro_plan {
  u_input_buffer.*u_macro MY
  u_fft.u_stage1.*u_macro R0
  u_fft.u_stage2.*u_macro R0
  u_fft.u_stage3.*u_macro R0
  u_reorder.u_ram0*u_macro MY
  u_reorder.u_ram1*u_macro R0
  u_weight_gen.*u_macro MY
}
set macros {}
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    lassign [box_um [$inst getBBox]] x1 y1 x2 y2
    set macro_area [expr {$macro_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
}
if {[llength $macros] != 7} {
  miss "[llength $macros] macros, not 7"
}
foreach macro $macros {
  set name [$macro getName]
  set orient [$macro getOrient]
  if {$orient ni {R0 MY}} {
    miss "macro $name is $orient, not N or FN"
  }
  set wanted {}
  foreach {pattern planned} $macro_plan {
    if {[string match $pattern $name]} {
      set wanted $planned
    }
  }
  if {$orient ne $wanted} {
    miss "macro $name is $orient, the floorplan has it $wanted"
  }
  lassign [box_um [$macro getBBox]] x1 y1 x2 y2
  if {$orient eq "R0"} {
    set strip [list [expr {$x1 - $macro_halo_x - $pin_edge_rows}] $y1 $x1 $y2]
  } else {
    set strip [list $x2 $y1 [expr {$x2 + $macro_halo_x + $pin_edge_rows}] $y2]
  }
  set facing [expr {[lindex $strip 0] >= $core_x1 && [lindex $strip 2] <= $core_x2 && ![overlaps $strip $keepout]}]
  foreach other $macros {
    if {$other ne $macro && [overlaps $strip [box_um [$other getBBox]]]} {
      set facing 0
    }
  }
  if {!$facing} {
    miss "macro $name has no $pin_edge_rows um of rows in front of its pins"
  }
}

# utilization of the scan netlist, read from the scan stage
set cell_area 0.0
set scan_file [open $scan_def]
set in_components 0
while {[gets $scan_file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    set in_components 0
  }
  if {$in_components && [regexp {^\s*- \S+ (\S+)} $line -> master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      miss "unknown cell $master_name in the scan netlist"
      continue
    }
    if {![$master isBlock] && ![string match TAPCELL* $master_name]} {
      set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
}
close $scan_file
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]
if {abs($utilization - 100 * $target_utilization) > 1.0} {
  miss [format "utilization %.2f%%, not %.0f%% within a point" $utilization [expr {100 * $target_utilization}]]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}

# scan chains, traced through any buffers on the way
proc buffer_like {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}
proc through_buffers {net} {
  set reached {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend reached [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[buffer_like $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set reached [concat $reached [through_buffers [$output getNet]]]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SI"} {
      lappend reached $iterm
    }
  }
  return $reached
}
proc source_port {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      return {}
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set iterm [$driver findITerm CLK]
    } elseif {[buffer_like $driver]} {
      set iterm [$driver findITerm A]
    } else {
      return {}
    }
  }
  return {}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[source_port [$inst findITerm SE]] ne "scan_en"} {
      miss "scan flop [$inst getName] has SE off scan_en"
    }
  }
}
set visited [dict create]
set chain_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan_in\[$chain\] is not connected"
    continue
  }
  set net [$port getNet]
  set clocks {}
  set length 0
  set last {}
  while 1 {
    set next [through_buffers $net]
    if {[llength $next] != 1} {
      miss "chain $chain splits or stops after [llength $chain_lengths] flops at net [$net getName]"
      break
    }
    set next [lindex $next 0]
    if {![string match *dbITerm* $next]} {
      if {$next ne "scan_out\[$chain\]"} {
        miss "chain $chain ends on $next"
      }
      break
    }
    set flop [$next getInst]
    if {[dict exists $visited [$flop getName]]} {
      miss "flop [$flop getName] lies on more than one chain or twice on chain $chain"
      break
    }
    dict set visited [$flop getName] $chain
    dict set clocks [source_port [$flop findITerm CLK]] 1
    incr length
    set last $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {[llength [dict keys $clocks]] != 1} {
    miss "chain $chain holds flops of [llength [dict keys $clocks]] clocks: [dict keys $clocks]"
  }
  if {$last ne {} && [string match *_sync.meta* [$last getName]]} {
    miss "chain $chain ends on the synchronizer stage [$last getName]"
  }
  lappend chain_lengths "$chain:[dict keys $clocks]:$length"
}
if {[dict size $visited] != $scan_flops} {
  miss "[dict size $visited] of $scan_flops scan flops lie on a chain"
}

# settings
if {[lindex $signal_layers 0] ni $all_metals || [lsearch $all_metals [lindex $signal_layers 1]] > 6} {
  miss "signal layers $signal_layers reach above M7"
}
if {$power_layers ne {M8 M9}} {
  miss "power layers are $power_layers"
}

puts [format "core %.3f x %.3f um, aspect %.4f, keep-out %.3f x %.3f um, utilization %.2f%% (scan netlist), %.2f%% placed" \
  $core_width $core_height $aspect [expr {$core_x2 - $keepout_x1}] [expr {$core_y2 - $keepout_y1}] $utilization \
  [expr {100 * ($placed_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]]
puts "chains [join $chain_lengths { }], $scan_flops scan flops, $wire_segments signal wire segments"
if {$misses > 0} {
  puts "floorplan check: $misses misses"
  exit 1
}
puts "floorplan check: pass"
