source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [file join [file dirname $layout_dir] handoff]
set final_def [file join [file dirname $layout_dir] final tbf.def]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_verilog $handoff_dir/tbf.lvs.v
link_design tbf

# the component count of the signed-off layout
set components -1
set def [open $final_def]
while {[gets $def line] >= 0} {
  if {[regexp {^COMPONENTS (\d+) ;} $line -> components]} {
    break
  }
}
close $def

# Every supply pin must be on the one net of its kind, which leaves the block as a port.
set block [ord::get_db_block]
set instances 0
set physical 0
set unpowered {}
set supply_nets [dict create POWER {} GROUND {}]
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    incr physical
  }
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
        lappend unpowered [$inst getName]
      } else {
        dict lappend supply_nets $kind [$net getName]
      }
    }
  }
}
set power [lsort -unique [dict get $supply_nets POWER]]
set ground [lsort -unique [dict get $supply_nets GROUND]]
set ok [expr {$instances == $components && [llength $unpowered] == 0 && [llength $power] == 1
  && [llength $ground] == 1 && $power ne $ground}]
puts [format "readback: lvs netlist: %s, %d instances (%d taps and fill) against %d components of the layout,\
 supplies on %s and %s, %d pins without a supply port%s" [expr {$ok ? "pass" : "FAIL"}] $instances $physical \
  $components [join $power /] [join $ground /] [llength $unpowered] \
  [expr {[llength $unpowered] ? ": [lrange $unpowered 0 4]" : ""}]]
if {!$ok} {
  error "read-back of the LVS netlist failed"
}
