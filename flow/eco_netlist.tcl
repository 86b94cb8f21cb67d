source [file join [file dirname [info script]] eco_settings.tcl]

# kit and the new netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $eco_netlist
link_design tbf

set db [ord::get_db]
set block [ord::get_db_block]

# scan flops as in the start
# The new netlist gets the start's scan flops and chains, so that the layout keeps them. Flops that the start lacks
# are scan flops with SI tied low, and the patch stitches them once they are placed.
set scan_enable [$block findNet scan_en]
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_R] ${eco_prefix}scan_tie]
set tie_net [odb::dbNet_create $block ${eco_prefix}scan_tie]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![string match DFFHQN* [$master getName]] || [string match u_reset_core.* $name]
      || [string match u_reset_apb.* $name]} {
    continue
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

# the start's chains
set chains [dict create]
set source [open $chain_file]
while {[gets $source line] >= 0} {
  lassign $line index position name
  dict lappend chains $index $name
}
close $source

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set stitched 0
dict for {index names} $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach name $names {
    set flop [$block findInst $name]
    if {$flop eq "NULL"} {
      error "flop $name of chain $index is not in the new netlist"
    }
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$flop findITerm QN] getNet]
    incr stitched
  }

  # the scan output leaves the RTL's tie-off, which goes once unused
  set port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
}

# names of the gates
# Registers, clock gates and macros keep their names, which pair them with the start's. Every other cell and every
# inner net takes the ECO's prefix, so that no gate of the new netlist takes the name of an unrelated start cell.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]
      && ![string match ${eco_prefix}* [$inst getName]]} {
    $inst rename $eco_prefix[$inst getName]
  }
}
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] == 0 && ![string match ${eco_prefix}* [$net getName]]} {
    $net rename $eco_prefix[$net getName]
  }
}

set new_flops {}
foreach iterm [$tie_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    lappend new_flops [[$iterm getInst] getName]
  }
}
puts "eco netlist: $swapped scan flops, $stitched in the start's chains, [llength $new_flops] new"
foreach name [lsort $new_flops] {
  puts "new flop: $name"
}
write_verilog $target_netlist
