source [file join [file dirname [info script]] settings.tcl]
load_stage 02_power_grid

set db [ord::get_db]
set block [ord::get_db_block]

# Every DFFHQN flop outside the reset synchronizers becomes the SDFH of the same drive. SDFH has QN alone, as the
# flop it replaces. SE goes to scan_en, and SI is tied low until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "the netlist has no scan_en net"
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {![string match DFFHQN* [$master getName]] || [string match u_reset_core.* $name]
      || [string match u_reset_apb.* $name]} {
    continue
  }
  set scan_master [$db findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
  if {$scan_master eq "NULL"} {
    error "no scan twin for [$master getName]"
  }
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set left 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops swapped for SDFH, $left DFFHQN left in the reset synchronizers"

# spare kits
# A release that places its kits with the design adds them here, so that utilization counts them. The first global
# placement puts them anywhere, and the placement stage then moves them by logic density.
for {set index 0} {$index < $spare_kits} {incr index} {
  add_spare_kit $index
}
if {$spare_kits > 0} {
  global_connect
  puts "spares: $spare_kits kits of [llength $spare_kit] cells and a tie"
}

save_stage 03_scan_insert
