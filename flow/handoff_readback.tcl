source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [file join [file dirname $layout_dir] handoff]
if {[info exists ::env(HANDOFF_LEF)]} {
  set lef_file $::env(HANDOFF_LEF)
} else {
  set lef_file $handoff_dir/tbf.lef
}
set work_dir $handoff_dir/logs
file mkdir $work_dir

set passed 0
set failed 0
proc verdict {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "readback: $name: pass, $detail"
  } else {
    incr failed
    puts "readback: $name: FAIL, $detail"
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [glob $platform/lef/asap7sc7p5t_28_R_1x_*.lef]
read_lef $lef_file

set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
proc to_dbu {microns} {
  global units
  expr {round($microns * $units)}
}
proc to_microns {dbu} {
  global units
  expr {$dbu / double($units)}
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}
}
proc area {box} {
  lassign $box x1 y1 x2 y2
  expr {double($x2 - $x1) * ($y2 - $y1)}
}

# The outline and keep-out that the block must show, from the frozen floorplan settings.
foreach lib [$db getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} {
    break
  }
}
set margin [to_dbu $core_margin]
set die_width [expr {2 * $margin + $frozen_sites * [$site getWidth]}]
set die_height [expr {2 * $margin + $frozen_rows * [$site getHeight]}]
lassign [keepout_grid $frozen_sites $frozen_rows [to_microns [$site getWidth]] [to_microns [$site getHeight]]] \
  keepout_sites keepout_rows
set keepout [list [expr {$margin + ($frozen_sites - $keepout_sites) * [$site getWidth]}] \
  [expr {$margin + ($frozen_rows - $keepout_rows) * [$site getHeight]}] $die_width $die_height]
set die [list 0 0 $die_width $die_height]

# LEF
set master [$db findMaster tbf]
verdict "lef macro" [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] \
  "tbf read as [expr {$master eq "NULL" ? "nothing" : [$master getType]}] from [file tail $lef_file]"
verdict "lef size" [expr {[$master getWidth] == $die_width && [$master getHeight] == $die_height}] \
  [format "%.3f x %.3f um against the frozen die %.3f x %.3f um" [to_microns [$master getWidth]] \
  [to_microns [$master getHeight]] [to_microns $die_width] [to_microns $die_height]]

# pin sides from the floorplan specification
set side_rules {carrier_* west elem_* east apb_* south scan_* south clk_* south rst_* south}
set signal_metals [lrange $all_metals 0 [lsearch $all_metals [lindex $signal_layers end]]]
set misplaced {}
set signal_pins {}
set supply_shapes [dict create POWER 0 GROUND 0]
set pin_boxes [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set kind [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend pin_boxes $layer $shape
      if {[overlaps $shape $keepout]} {
        lappend misplaced "$name in the keep-out"
      }
      if {$kind in {POWER GROUND}} {
        dict incr supply_shapes $kind
        if {$layer ne "M9"} {
          lappend misplaced "$name on $layer"
        }
        continue
      }
      set side [expr {[$box xMin] == 0 ? "west" : [$box xMax] == $die_width ? "east" :
        [$box yMin] == 0 ? "south" : [$box yMax] == $die_height ? "north" : "inside"}]
      set wanted none
      foreach {pattern rule} $side_rules {
        if {[string match $pattern $name]} {
          set wanted $rule
          break
        }
      }
      if {$side ne $wanted || $layer ni $signal_metals} {
        lappend misplaced "$name $side on $layer"
      }
      if {$side eq "east" && [$box yMax] > [lindex $keepout 1]} {
        lappend misplaced "$name beside the keep-out"
      }
    }
  }
  if {$kind ni {POWER GROUND}} {
    lappend signal_pins $mterm
  }
}
verdict "lef pins" [expr {[llength $misplaced] == 0}] \
  "[llength $signal_pins] signal pins on their edges and layers[expr {[llength $misplaced] ? ": [lrange $misplaced 0 9]" : ""}]"
verdict "lef supply pins" [expr {[dict get $supply_shapes POWER] > 0 && [dict get $supply_shapes GROUND] > 0}] \
  "[dict get $supply_shapes POWER] power and [dict get $supply_shapes GROUND] ground shapes"

set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set faults {}
foreach layer [dict keys $obstructions] {
  foreach shape [dict get $obstructions $layer] {
    lassign $shape x1 y1 x2 y2
    if {[overlaps $shape $keepout]} {
      lappend faults "$layer obstruction in the keep-out"
    }
    if {$x1 < 0 || $y1 < 0 || $x2 > $die_width || $y2 > $die_height} {
      lappend faults "$layer obstruction outside the die"
    }
  }
}
# Every signal layer must be blocked over the outline but the keep-out, less the small windows at the pins. The
# shapes must not overlap, so that their areas add up.
set open_area [expr {[area $die] - [area $keepout]}]
set coverage {}
foreach layer $signal_metals {
  set shapes [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
  set covered 0.0
  set count [llength $shapes]
  for {set i 0} {$i < $count} {incr i} {
    set shape [lindex $shapes $i]
    set covered [expr {$covered + [area $shape]}]
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {[overlaps $shape [lindex $shapes $j]]} {
        lappend faults "$layer obstructions overlap"
      }
    }
    if {[dict exists $pin_boxes $layer]} {
      foreach pin [dict get $pin_boxes $layer] {
        if {[overlaps $shape $pin]} {
          lappend faults "$layer obstruction over a pin"
        }
      }
    }
  }
  set share [expr {$covered / $open_area}]
  lappend coverage [format "%s %.2f%%" $layer [expr {100 * $share}]]
  if {$share < 0.999} {
    lappend faults "$layer blocked over [format %.2f [expr {100 * $share}]]% of the outline"
  }
}
verdict "lef obstructions" [expr {[llength $faults] == 0}] \
  "[join $coverage {, }] of the outline less the keep-out[expr {[llength $faults] ? ": [lsort -unique $faults]" : ""}]"

# a wrapper top with the block as its one instance
set ports [dict create]
foreach mterm $signal_pins {
  set name [$mterm getName]
  set direction [string tolower [$mterm getIoType]]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set width [expr {[dict exists $ports $base] ? max([lindex [dict get $ports $base] 1], $bit + 1) : $bit + 1}]
    dict set ports $base [list $direction $width]
  } else {
    dict set ports $name [list $direction 0]
  }
}
set wrapper [open $work_dir/tbf_wrapper.v w]
puts $wrapper "module tbf_wrapper ([join [dict keys $ports] {, }]);"
dict for {name port} $ports {
  lassign $port direction width
  puts $wrapper "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
}
puts $wrapper "  tbf u_block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper

define_corners SS FF
foreach corner {SS FF} {
  read_liberty -corner $corner $handoff_dir/tbf.$corner.lib
}
read_verilog $work_dir/tbf_wrapper.v
link_design tbf_wrapper

# Liberty against LEF
foreach corner {SS FF} {
  set faults {}
  foreach mterm $signal_pins {
    set name [$mterm getName]
    set lib_pin [get_lib_pins -quiet -regexp "tbf_$corner/tbf/[string map {[ \\[ ] \\]} $name]"]
    if {[llength $lib_pin] != 1} {
      lappend faults "$name missing"
    } elseif {[get_property $lib_pin direction] ne [string tolower [$mterm getIoType]]} {
      lappend faults "$name [get_property $lib_pin direction]"
    }
  }
  verdict "liberty $corner pins" [expr {[llength $faults] == 0}] \
    "[llength $signal_pins] LEF pins in tbf_$corner[expr {[llength $faults] ? ": [lrange $faults 0 9]" : ""}]"
}

# timing through the model, at the design's clock periods
if {![info exists ::env(HANDOFF_CLOCKS)]} {
  error "HANDOFF_CLOCKS must list every clock port with its period in ns"
}
foreach {port period_ns} $::env(HANDOFF_CLOCKS) {
  set period($port) [expr {round($period_ns * 1000)}]
  create_clock -name $port -period $period($port) [get_ports $port]
}
set_propagated_clock [all_clocks]
set_input_delay 0 -clock clk_core [get_ports carrier_*]
set_output_delay 0 -clock clk_core [get_ports elem_*]
set_input_delay 0 -clock clk_apb [get_ports apb_* -filter {direction == input}]
set_output_delay 0 -clock clk_apb [get_ports apb_* -filter {direction == output}]
set_load 4 [get_ports {elem_* apb_*}]

# The timer frees a path once it searches again, so each figure is taken out at once.
proc path_figure {figure side corner args} {
  set path [lindex [find_timing_paths -path_delay $side -corner $corner {*}$args] 0]
  if {$path eq ""} {
    return {}
  }
  if {$figure eq "arrival"} {
    return [sta::time_sta_ui [$path data_arrival_time]]
  }
  return [get_property $path slack]
}

# Every output must reach its port faster at FF than at SS, since a view written with both corners loaded gives the
# fast corner the slow clock-to-output.
set outputs [get_ports -filter {direction == output} {elem_* apb_*}]
set faults {}
set timed 0
foreach port $outputs {
  set figures {}
  foreach corner {SS FF} {
    foreach side {max min} {
      set arrival [path_figure arrival $side $corner -to $port]
      if {$arrival eq ""} {
        lappend faults "[get_full_name $port] untimed"
        continue
      }
      dict set figures $corner $side $arrival
    }
  }
  if {[dict size $figures] != 2} {
    continue
  }
  incr timed
  if {!([dict get $figures FF max] < [dict get $figures SS max] && [dict get $figures FF min] < [dict get $figures SS min]
      && [dict get $figures SS min] <= [dict get $figures SS max] && [dict get $figures FF min] > 0)} {
    lappend faults "[get_full_name $port] $figures"
  }
}
verdict "liberty clock to output" [expr {$timed > 0 && [llength $faults] == 0}] \
  "[expr {$timed - [llength $faults]}] of $timed outputs faster at FF than at SS[expr {[llength $faults] ? ": [lrange $faults 0 2]" : ""}]"

# sample arcs, and the checks that the model puts on the block's inputs
set inputs [get_pins u_block/* -filter {direction == input}]
foreach corner {SS FF} {
  set late [path_figure arrival max $corner -to [get_ports {elem_q[10]}]]
  set early [path_figure arrival min $corner -to [get_ports {elem_q[10]}]]
  set setup_slack [path_figure slack max $corner -to [get_pins {u_block/carrier_i[0]}]]
  set hold_slack [path_figure slack min $corner -to [get_pins {u_block/carrier_i[0]}]]
  set checked [llength [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -to $inputs]]
  if {[llength [concat $late $early $setup_slack $hold_slack]] != 4} {
    verdict "liberty $corner arcs" 0 "an arc of elem_q\[10\] or carrier_i\[0\] is missing"
    continue
  }
  set setup [expr {$period(clk_core) - $setup_slack}]
  set hold [expr {-$hold_slack}]
  verdict "liberty $corner arcs" [expr {$early > 0 && $early <= $late && $checked > 0}] \
    [format "clk_core to elem_q\[10\] %.1f to %.1f ps at 4 fF, carrier_i\[0\] setup %.1f ps and hold %.1f ps,\
 %d inputs with a setup check" $early $late $setup $hold $checked]
}

# With no external delay, every output must change and every input be taken within one period of its clock.
set periods [join [lmap port [lsort [array names period]] {format "%s %d ps" $port $period($port)}] {, }]
foreach corner {SS FF} {
  set worst [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0]
  if {$worst eq ""} {
    verdict "liberty $corner period" 0 "no timed path at $periods"
    continue
  }
  set slack [get_property $worst slack]
  set endpoint [get_full_name [get_property $worst endpoint]]
  verdict "liberty $corner period" [expr {$slack >= 0}] \
    [format "%s, worst setup slack %.1f ps at %s with no external delay" $periods $slack $endpoint]
}

puts "readback lef and liberty: $passed passed, $failed failed"
if {$failed} {
  error "read-back of the abstract and the timing views failed"
}
