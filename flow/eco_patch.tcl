source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_corners
read_db $start_db
read_tree_constraints

set db [ord::get_db]
set block [ord::get_db_block]
file mkdir $layout_dir

# start cells and their places
remove_fillers
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# clock network of the start, which the patch must leave whole
proc clock_network {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set frontier {}
  foreach port {clk_core clk_apb} {
    lappend frontier [[$block findBTerm $port] getNet]
  }
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [dict exists $cells [$inst getName]]} {
        continue
      }
      if {[regexp {^(BUF|HB|INV|CKINV|ICG)} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] in {A CLK}} {
        dict set cells [$inst getName] $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  return $cells
}
set start_clock_cells [dict keys [clock_network]]
set start_file [open $layout_dir/start_cells.txt w]
puts $start_file [join [lsort [dict keys $start_places]] \n]
close $start_file

# functional patch
# The new netlist drives every register, macro and port. Cells whose signal still serves stay, the changed registers'
# cones come from the new netlist, and gates that no longer drive anything go.
global_route -start_incremental
take_netlist $target_netlist

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $start_places [$inst getName]]} {
    lappend new_cells $inst
  }
}
set removed {}
dict for {name place} $start_places {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}
foreach name $start_clock_cells {
  if {[$block findInst $name] eq "NULL"} {
    error "the patch removed clock network cell $name"
  }
}
puts "eco patch: [llength $new_cells] cells added, [llength $removed] removed"

# New loads on an input port go behind the port's buffer, as every start load does, so that the port keeps the
# drive and the load that its budget was set for.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set buffer {}
  set added {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $start_places [$inst getName]]} {
      lappend added $iterm
    } elseif {$buffer eq {} && [regexp {^BUF} [[$inst getMaster] getName]]} {
      set buffer $inst
    }
  }
  if {$buffer ne {} && [llength $added] > 0} {
    set buffered [[$buffer findITerm Y] getNet]
    foreach iterm $added {
      $iterm disconnect
      $iterm connect $buffered
    }
    puts "eco patch: [llength $added] new loads of [$bterm getName] moved behind [$buffer getName]"
  }
}

# spare cells
# a kit at each point of an even grid over the rows, outside the macros and the keep-out
set spare_share 0.01
set standard_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
    incr standard_cells
  }
}
set kit_count [expr {int(round($spare_share * $standard_cells / ([llength $spare_kit] + 1)))}]

set core [$block getCoreArea]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - [dbu 5]}] [expr {[$box yMin] - [dbu 5]}] \
      [expr {[$box xMax] + [dbu 5]}] [expr {[$box yMax] + [dbu 5]}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] - [dbu 5]}] [expr {[$box yMin] - [dbu 5]}] [$box xMax] [$box yMax]]
}
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

proc free_point {x y} {
  global blocked
  foreach box $blocked {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 0
    }
  }
  return 1
}

# The grid is refined until it holds enough free points, which are then taken in an even spread.
set points {}
for {set columns 4} {[llength $points] < $kit_count} {incr columns} {
  set rows [expr {max(2, round($columns * double($core_height) / $core_width))}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + round(($column + 0.5) * $core_width / $columns)}]
      set y [expr {[$core yMin] + round(($row + 0.5) * $core_height / $rows)}]
      if {[free_point $x $y]} {
        lappend points [list $x $y]
      }
    }
  }
}
set chosen {}
for {set index 0} {$index < $kit_count} {incr index} {
  lappend chosen [lindex $points [expr {$index * [llength $points] / $kit_count}]]
}

set spares {}
set kit_index 0
foreach point $chosen {
  lassign $point x y
  lappend spares {*}[add_spare_kit $kit_index $x $y]
  incr kit_index
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
puts "eco patch: $kit_index spare kits of [llength $spare_kit] cells and a tie, [llength $spares] cells"

# legal places for the new cells
# Every start cell is fixed while the new cells and the spares find the gaps nearest to where they were put.
foreach inst [$block getInsts] {
  if {[dict exists $start_places [$inst getName]]} {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus FIRM
  }
}
detailed_placement
dict for {name status} $start_status {
  [$block findInst $name] setPlacementStatus $status
}
set moved 0
dict for {name status} $start_status {
  lassign [dict get $start_places $name] x y orient
  set inst [$block findInst $name]
  if {[lrange [$inst getLocation] 0 1] ne [list $x $y] || [$inst getOrient] ne $orient} {
    incr moved
    puts "moved: $name from $x $y $orient to [$inst getLocation] [$inst getOrient]"
  }
}
if {$moved > 0} {
  error "$moved start cells moved in placement"
}

# scan chains
# Each new flop joins a chain of its clock that is one of the shortest, so that the chains stay within one flop of
# each other, where it lengthens the chain least. It takes the scan input of the flop after it, which then shifts
# from the new flop.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set iterm [$inst findITerm CLK]
    } else {
      set iterm [$inst findITerm A]
    }
  }
  return {}
}

proc distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  expr {abs($xa - $xb) + abs($ya - $yb)}
}

set chains [read_chains $block]
set chain_clocks {}
foreach chain $chains {
  lappend chain_clocks [clock_root [[lindex $chain 0] findITerm CLK]]
}
set new_flops {}
foreach inst $new_cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}
foreach flop [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set clock [clock_root [$flop findITerm CLK]]
  set shortest 1e9
  foreach chain $chains clock_name $chain_clocks {
    if {$clock_name eq $clock} {
      set shortest [expr {min($shortest, [llength $chain])}]
    }
  }
  set best {}
  set best_cost 1e18
  set index 0
  foreach chain $chains clock_name $chain_clocks {
    if {$clock_name eq $clock && [llength $chain] == $shortest} {
      for {set position 1} {$position < [llength $chain]} {incr position} {
        set before [lindex $chain [expr {$position - 1}]]
        set after [lindex $chain $position]
        set cost [expr {[distance $before $flop] + [distance $flop $after] - [distance $before $after]}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best [list $index $position]
        }
      }
    }
    incr index
  }
  if {$best eq {}} {
    error "no chain of clock '$clock' for [$flop getName]"
  }
  lassign $best index position
  set after [lindex $chains $index $position]
  set shift_net [[$after findITerm SI] getNet]
  [$after findITerm SI] disconnect
  [$after findITerm SI] connect [[$flop findITerm QN] getNet]
  [$flop findITerm SI] disconnect
  [$flop findITerm SI] connect $shift_net
  lset chains $index [linsert [lindex $chains $index] $position $flop]
  puts "eco scan: [$flop getName] into chain $index at $position, before [$after getName]"
}

# the tie that held the new flops' scan inputs low
foreach inst $new_cells {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1} {
      puts "eco scan: [$inst getName] left without loads and removed"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}
set lengths {}
foreach chain [read_chains $block] {
  lappend lengths [llength $chain]
}
puts "eco scan: chain lengths $lengths"

# chain record, as the patch leaves the chains
write_scan_record $layout_dir/scan_record.txt $chains

# clocks of the new flops
# Each new flop hangs on the leaf net of its clock's tree, behind the same gate, whose driver lies nearest to it.
proc leaf_nets {net} {
  set leaves {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|CKINV|INV)} [$master getName]]} {
        lappend frontier [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential] || [$master isBlock]} {
        incr sinks
      }
    }
    if {$sinks > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc tree_top {net} {
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {} || ![regexp {^(BUF|CKINV|INV)} [[$driver getMaster] getName]]} {
      return $net
    }
    set net [[$driver findITerm A] getNet]
  }
}

foreach flop $new_flops {
  set clock_pin [$flop findITerm CLK]
  set best {}
  set best_distance 1e18
  foreach leaf [leaf_nets [tree_top [$clock_pin getNet]]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance [$iterm getInst] $flop]
        if {$gap < $best_distance} {
          set best_distance $gap
          set best $leaf
        }
      }
    }
  }
  if {$best eq {}} {
    error "no leaf net found for [$flop getName]"
  }
  if {$best ne [$clock_pin getNet]} {
    $clock_pin disconnect
    $clock_pin connect $best
  }
  puts [format "eco clock: %s on %s, %.1f um from its driver" [$flop getName] [$best getName] [microns $best_distance]]
}

global_route -end_incremental
save_stage 12_eco_patch
