source flow/settings.tcl
source flow/corners.tcl

# A stage of the layout, its parasitics (placement, extract, or the folder of a corner's tbf.CORNER.spef files) and
# the folder that takes the tables.
set stage 11_final
if {[info exists ::env(TREE_STAGE)]} {
  set stage $::env(TREE_STAGE)
}
set parasitics placement
if {[info exists ::env(TREE_PARASITICS)]} {
  set parasitics $::env(TREE_PARASITICS)
}
set out_dir $layout_dir/clock_tree
if {[info exists ::env(TREE_OUT)]} {
  set out_dir $::env(TREE_OUT)
}
file mkdir $out_dir

load_routed_stage $stage
set_operating_conditions -analysis_type on_chip_variation
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  extract {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  }
  default {
    foreach corner $corners {
      read_spef -corner $corner $parasitics/tbf.$corner.spef
    }
  }
}
puts "clock tree detail: $stage, parasitics $parasitics"

set block [ord::get_db_block]
set core [$block getCoreArea]

proc center {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# four columns by three rows of the core, x0y0 in the southwest corner
proc region {x y} {
  global core
  set column [expr {int(4 * ($x - [microns [$core xMin]]) / [microns [$core dx]])}]
  set row [expr {int(3 * ($y - [microns [$core yMin]]) / [microns [$core dy]])}]
  return "x[expr {min(3, max(0, $column))}]y[expr {min(2, max(0, $row))}]"
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_loads {net} {
  lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set iterm
  }
}

# An arrival is the midpoint of its early and late times, as in the clock report.
proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene $pin]
  foreach line [split $text \n] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late] && $clock eq "clk_core"} {
      return [format %.2f [expr {($early + $late) / 2}]]
    }
  }
  return ""
}

# tree walk
# Levels count the tree's buffers and gates from the root buffer, which is level 1. A sink's depth is the level of
# the cell that drives it, and its branch is the level 2 buffer above it.
set tree_cells {}
set sinks {}
set visited {}
proc walk {net level parent branch gate} {
  global tree_cells sinks visited
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set pin $name/[[$iterm getMTerm] getName]
    if {[dict exists $visited $pin]} {
      continue
    }
    dict set visited $pin 1
    lassign [center $inst] x y
    if {[[$inst getMaster] isBlock]} {
      lappend sinks [list $pin macro $level $parent $branch $gate $x $y]
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
      lappend sinks [list $pin register $level $parent $branch $gate $x $y]
      continue
    }
    if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
      lappend sinks [list $pin other $level $parent $branch $gate $x $y]
      continue
    }
    set kind [expr {[string match ICG* $master] ? "gate" : "buffer"}]
    set out [output_net $inst]
    set fanout [expr {$out eq "NULL" ? 0 : [llength [input_loads $out]]}]
    set cell_level [expr {$level + 1}]
    set cell_branch [expr {$cell_level == 2 ? $name : $branch}]
    set cell_gate [expr {$kind eq "gate" ? $name : $gate}]
    lappend tree_cells [list $name $kind $master $cell_level $fanout $parent $cell_branch $cell_gate $x $y $pin]
    if {$kind eq "gate"} {
      lappend sinks [list $pin gate $level $parent $branch $gate $x $y]
    }
    if {$out ne "NULL"} {
      walk $out $cell_level $name $cell_branch $cell_gate
    }
  }
}
walk [$block findNet clk_core] 0 clk_core - -

set handle [open $out_dir/tree_cells.csv w]
puts $handle "name,kind,master,level,fanout,parent,branch,gate,x,y,region,arrival_ss,arrival_ff"
foreach cell $tree_cells {
  lassign $cell name kind master level fanout parent branch gate x y input
  set times [lmap scene $corners {clock_arrival [get_pins $input] $scene}]
  puts $handle [join [list $name $kind $master $level $fanout $parent $branch $gate $x $y [region $x $y] {*}$times] ,]
  dict lappend levels $level $cell
}
close $handle

set handle [open $out_dir/sinks.csv w]
puts $handle "pin,kind,depth,driver,branch,gate,x,y,region,arrival_ss,arrival_ff"
foreach sink $sinks {
  lassign $sink pin kind depth parent branch gate x y
  set times [lmap scene $corners {clock_arrival [get_pins $pin] $scene}]
  puts $handle [join [list $pin $kind $depth $parent $branch $gate $x $y [region $x $y] {*}$times] ,]
  if {$kind eq "register"} {
    dict lappend register_arrivals [region $x $y] [lindex $times 0]
  }
}
close $handle

# hold buffers
# Each is followed back through buffers to the cell that drives it, and the worst hold path through it gives the
# register pair that it serves.
set macro_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_cells [get_full_name [get_cells [$inst getName]]] 1
  }
}

proc driver_through_buffers {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$driver getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach input [$inst getITerms] {
        if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL"} {
          return [driver_through_buffers $input]
        }
      }
    }
    return [$inst getName]/[[$driver getMTerm] getName]
  }
  if {[llength [$net getBTerms]]} {
    return [[lindex [$net getBTerms] 0] getName]
  }
  return -
}

set handle [open $out_dir/hold_buffers.csv w]
puts $handle "name,master,x,y,region,driver,startpoint,endpoint,slack_min,endpoints,macro_endpoints"
set hold_count 0
set hold_at_macros 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  incr hold_count
  lassign [center $inst] x y
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
      set input $iterm
    }
    if {[$iterm getIoType] eq "OUTPUT"} {
      set output [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set startpoint -
  set endpoint -
  set slack {}
  foreach path [find_timing_paths -through $output -path_delay min] {
    set startpoint [get_full_name [get_property $path startpoint]]
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [format %.2f [get_property $path slack]]
  }
  set endpoints [get_fanout -from $output -endpoints_only -flat]
  set macro_endpoints 0
  foreach pin $endpoints {
    if {[dict exists $macro_cells [get_full_name [get_cells -of_objects $pin]]]} {
      incr macro_endpoints
    }
  }
  if {$macro_endpoints} {
    incr hold_at_macros
  }
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $x $y [region $x $y] \
    [driver_through_buffers $input] $startpoint $endpoint $slack [llength $endpoints] $macro_endpoints] ,]
}
close $handle

# registers that launch into each macro's data, address and enable pins
set handle [open $out_dir/macro_launch.csv w]
puts $handle "macro,register_pin"
dict for {name unused} $macro_cells {
  set macro [get_cells $name]
  set inputs [get_pins -of_objects $macro -filter "direction == input && is_clock == 0"]
  foreach cell [get_fanin -to $inputs -startpoints_only -flat -only_cells] {
    if {[get_full_name $cell] eq $name} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock == 1"] {
      puts $handle "$name,[get_full_name $pin]"
    }
  }
}
close $handle

# summary
proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  list $low $high [expr {double([tcl::mathop::+ {*}$values]) / [llength $values]}]
}

foreach level [lsort -integer [dict keys $levels]] {
  set masters {}
  set fanouts {}
  foreach cell [dict get $levels $level] {
    dict incr masters [regsub {_ASAP7_75t} [lindex $cell 2] {}]
    lappend fanouts [lindex $cell 4]
  }
  lassign [spread $fanouts] low high mean
  puts [format "level %d  %4d cells  fanout %2d to %2d mean %5.1f  %s" $level [llength [dict get $levels $level]] \
    $low $high $mean [join [lmap {master count} $masters {string cat "$count $master"}] ", "]]
}
foreach region [lsort [dict keys $register_arrivals]] {
  set times [dict get $register_arrivals $region]
  lassign [spread $times] low high mean
  puts [format "region %s  %4d registers  SS %6.1f to %6.1f mean %6.1f ps  spread %5.1f ps" $region [llength $times] \
    $low $high $mean [expr {$high - $low}]]
}
puts "hold buffers: $hold_count, $hold_at_macros with a macro input among their endpoints"
puts "tables in $out_dir"
