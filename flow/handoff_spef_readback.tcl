# sta lacks the thread and database commands of settings.tcl, so the paths are set here.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macro_masters $::env(HANDOFF_MACROS)
set layout_dir build/tbf/layout
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set handoff_dir [file join [file dirname $layout_dir] handoff]
set corner $::env(HANDOFF_CORNER)
set spef_file $handoff_dir/tbf.$corner.spef
if {[info exists ::env(HANDOFF_SPEF)]} {
  set spef_file $::env(HANDOFF_SPEF)
}
source [file join [file dirname [info script]] corners.tcl]

foreach view [corner_views $corner] {
  read_liberty $view
}
read_verilog $handoff_dir/tbf.v
link_design tbf
read_spef $spef_file

# A driver without parasitics passes only where its net has no load, since such a net has no wire to extract
# (unread inputs, unused macro outputs and carry outputs).
proc loads {name} {
  if {[string first / $name] < 0} {
    set net [lindex [get_nets -quiet $name] 0]
  } else {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      return -1
    }
    set net [$pin net]
  }
  # a port or pin without a net drives nothing
  if {$net in {{} NULL}} {
    return 0
  }
  set count 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    set load_direction [expr {[$pin is_top_level_port] ? "output" : "input"}]
    incr count [expr {[sta::pin_direction $pin] eq $load_direction}]
  }
  $pins finish
  return $count
}

set failed 0
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially unannotated drivers} $annotation \
      -> unannotated listed partial]} {
  puts "readback: spef $corner: FAIL, the annotation report was not understood"
  puts $annotation
  set failed 1
} else {
  set listed [regexp -all -inline {\S+} $listed]
  set loaded {}
  foreach name $listed {
    if {[loads $name] != 0} {
      lappend loaded $name
    }
  }
  if {[llength $listed] != $unannotated || [llength $loaded] > 0 || $partial > 0} {
    puts "readback: spef $corner: FAIL, [llength $loaded] loaded drivers without parasitics\
      ([lrange $loaded 0 4]) and $partial in part, in [file tail $spef_file]"
    set failed 1
  } else {
    puts "readback: spef $corner: pass, every loaded net of tbf.v annotated from [file tail $spef_file],\
      $unannotated drivers without load have none"
  }
}

# the functional constraints as signed off, on the annotated netlist
set ::clock_tree_built 1
read_sdc $handoff_dir/sdc/$::env(HANDOFF_SDC).sdc
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "readback: sdc func %s: read, worst setup slack %.1f ps, hold %.1f ps" $corner $setup $hold]
write_sdc -no_timestamp $handoff_dir/sdc/$::env(HANDOFF_SDC).$corner.resolved.sdc

if {$failed} {
  error "read-back of the parasitics failed"
}
