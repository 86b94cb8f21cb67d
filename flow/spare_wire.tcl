source [file join [file dirname [info script]] spare_settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corners
read_db $start_db
read_tree_constraints

set block [ord::get_db_block]
file mkdir $layout_dir
source $spare_file

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_pin {name} {
  set cut [string last / $name]
  return [list [string range $name 0 [expr {$cut - 1}]] [string range $name [expr {$cut + 1}] end]]
}

proc find_iterm {name} {
  lassign [split_pin $name] inst_name pin
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $name"
  }
  return $iterm
}

# free spares
# A spare is free while its output is open and every signal input sits on a tie net of a kit.
set free [dict create]
set kit_counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match ${spare_prefix}* [$inst getName]] || [string match TIE* $master]} {
    continue
  }
  dict incr kit_counts $master
  set taken 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      set taken 1
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${spare_prefix}tie_* [$net getName]])} {
      set taken 1
    }
  }
  if {!$taken} {
    dict lappend free $master $inst
  }
}

# wiring
# Every function takes the free spare of its master nearest to the centre of the pins it joins. The wires of each net
# that gains or loses a pin are removed, so that the router lays them anew.
global_route -start_incremental
set touched [dict create]
set report {}
dict for {function spec} $spare_functions {
  set master [dict get $spec master]
  set points {}
  foreach {net_name driver} [dict get $spec drivers] {
    set net [$block findNet $net_name]
    set iterm [find_iterm $driver]
    if {$net eq "NULL" || [$iterm getNet] ne $net || ![$iterm isOutputSignal]} {
      error "$function: $net_name is not driven by $driver"
    }
    lappend points [center [$iterm getInst]]
  }
  foreach {load old_net} [dict get $spec loads] {
    set iterm [find_iterm $load]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_net} {
      error "$function: $load is not on $old_net"
    }
    lappend points [center [$iterm getInst]]
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]

  set best {}
  set best_distance {}
  foreach inst [dict get $free $master] {
    lassign [center $inst] spare_x spare_y
    set distance [expr {hypot($spare_x - $x, $spare_y - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq {}} {
    error "$function: no free $master left"
  }
  dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]

  # Spares and their tie nets are untouchable, so that repair leaves them. They are freed for the wiring alone.
  set tie [[$best findITerm A1] getNet]
  $best setDoNotTouch 0
  $tie setDoNotTouch 0
  foreach {pin net_name} [dict get $spec inputs] {
    set iterm [$best findITerm $pin]
    dict set touched [[$iterm getNet] getName] 1
    $iterm disconnect
    $iterm connect [$block findNet $net_name]
    dict set touched $net_name 1
  }
  set output [odb::dbNet_create $block $function]
  [$best findITerm Y] connect $output
  $tie setDoNotTouch 1
  $best setDoNotTouch 1
  dict set touched $function 1
  foreach {load old_net} [dict get $spec loads] {
    set iterm [find_iterm $load]
    $iterm disconnect
    $iterm connect $output
    dict set touched $old_net 1
  }
  lassign [center $best] spare_x spare_y
  lappend report [format "%-22s %-18s %-20s %7.2f %7.2f %6.1f" $function [$best getName] $function \
    [microns $spare_x] [microns $spare_y] [microns $best_distance]]
}

set rewired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
global_route -end_incremental
puts "spare wire: [dict size $touched] nets touched, $rewired wires removed"

# spare report
set file [open $layout_dir/spares.rpt w]
puts $file [format "%-22s %-18s %-20s %7s %7s %6s" function spare output x_um y_um from_um]
puts $file [join $report \n]
puts $file ""
puts $file [format "%-22s %5s %5s" master kits free]
foreach master [lsort [dict keys $kit_counts]] {
  set left [expr {[dict exists $free $master] ? [llength [dict get $free $master]] : 0}]
  puts $file [format "%-22s %5d %5d" $master [dict get $kit_counts $master] $left]
}
close $file
puts [exec cat $layout_dir/spares.rpt]

save_stage 12_spare_wire
