source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]

foreach name {IR_DB IR_VCD IR_PERIOD_NS IR_MACRO_MW IR_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set vcd $::env(IR_VCD)
if {![file isfile $vcd] || [file size $vcd] == 0} {
  error "no workload activity: $vcd is missing or empty"
}
set period_ns $::env(IR_PERIOD_NS)
set macro_mw $::env(IR_MACRO_MW)
set ir_dir $::env(IR_DIR)
file mkdir $ir_dir

# sign-off's power corner
read_views TT
read_db $::env(IR_DB)
read_tree_constraints
set core_period [expr {[get_property [get_clocks clk_core] period] / 1000.0}]
if {abs($core_period - $period_ns) > 0.0005} {
  error "the constraints give clk_core [format %.3f $core_period] ns, not the workload's $period_ns ns"
}

# one supply for cells and macros
set supplies [lsort -unique -real [lmap library [get_libs *] {
  format %.3f [sta::OperatingConditions_voltage [sta::LibertyLibrary_default_operating_conditions $library]]
}]]
if {[llength $supplies] != 1} {
  error "the libraries give supplies of [join $supplies {, }] V"
}
set supply [lindex $supplies 0]

# The kit's LEF gives M8 and M9 no resistance, and only the power grid stage sets them, so a database that did not
# pass through it would read a drop of nothing on the straps.
foreach layer_name $power_layers {
  if {[[[[ord::get_db] getTech] findLayer $layer_name] getResistance] <= 0} {
    error "$layer_name has no resistance in [file tail $::env(IR_DB)]"
  }
}

# The timer gives clock pins the activity of their clock, and the rest take the dump's, so the dump must have run
# at the constraints' period.
set handle [open $vcd]
set clock_id ""
set rises {}
while {[llength $rises] < 3 && [gets $handle line] >= 0} {
  if {[regexp {\$timescale\s+(\d+)\s*(fs|ps|ns)} $line -> count unit]} {
    set step_ns [expr {$count * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
  } elseif {$clock_id eq ""} {
    regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+clk_core\s} $line -> clock_id
  } elseif {[string index $line 0] eq "#"} {
    set time [string range $line 1 end]
  } elseif {$line eq "1$clock_id"} {
    lappend rises $time
  }
}
close $handle
if {[llength $rises] < 3 || ![info exists step_ns]} {
  error "no clk_core edges read from $vcd"
}
set workload_period [expr {([lindex $rises 2] - [lindex $rises 1]) * $step_ns}]
if {abs($workload_period - $period_ns) > 0.005} {
  error "the workload ran clk_core at [format %.3f $workload_period] ns, not $period_ns ns"
}

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# The workload runs on the database's own netlist, so its dump names every net, and a net's toggles go to all of
# its pins.
read_vcd -nets -scope workload_vcd_tb/bench/dut $vcd
with_output_to_variable annotation {report_activity_annotation}
if {![regexp {vcd\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> unannotated]} {
  error "no activity annotation read from $vcd"
}
puts "activity: $annotated of [expr {$annotated + $unannotated}] pins from the workload"
if {$annotated == 0 || $unannotated > 0} {
  error "the workload names $annotated pins and misses $unannotated, so it did not run this database's netlist"
}

# Each macro is given the set power in place of what its Liberty computes from the workload, because the drop
# budget assumes a fixed power a macro at full rate.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$macro_mw / 1000.0}]
    lappend macros [$inst getName]
  }
}
if {[llength $macros] == 0} {
  error "no macro found"
}

# power split
lassign [sta::design_power [sta::cmd_scene]] - - - - \
  sequential_internal sequential_switching sequential_leakage - \
  combinational_internal combinational_switching combinational_leakage - \
  clock_internal clock_switching clock_leakage -
set clock_mw [expr {1000 * ($clock_internal + $clock_switching)}]
set logic_mw [expr {1000 * ($sequential_internal + $sequential_switching + $combinational_internal + \
  $combinational_switching)}]
set leakage_mw [expr {1000 * ($sequential_leakage + $combinational_leakage + $clock_leakage)}]
set macros_mw [expr {[llength $macros] * $macro_mw}]
puts [format "power: %.2f mW, macros %.2f mW (%d at %.2f mW), clock %.2f mW, logic %.2f mW, leakage %.3f mW" \
  [expr {$macros_mw + $clock_mw + $logic_mw + $leakage_mw}] $macros_mw [llength $macros] $macro_mw $clock_mw \
  $logic_mw $leakage_mw]

# leakage by threshold, tap, fill and decap cells aside
set logic_cells "ref_name !~ TAPCELL* && ref_name !~ FILLER* && ref_name !~ DECAP*"
set leakage_by_vt {}
foreach flavour {SL L R} {
  set leakage 0.0
  foreach cell [get_cells * -filter "ref_name =~ *_ASAP7_75t_$flavour && $logic_cells"] {
    set leakage [expr {$leakage + [lindex [sta::instance_power $cell [sta::cmd_scene]] 2]}]
  }
  dict set leakage_by_vt $flavour $leakage
}
puts [format "leakage: SLVT %.4f mW, LVT %.4f mW, RVT %.4f mW" [expr {1000 * [dict get $leakage_by_vt SL]}] \
  [expr {1000 * [dict get $leakage_by_vt L]}] [expr {1000 * [dict get $leakage_by_vt R]}]]

# drop per rail
set instances [llength [$block getInsts]]
set worst_pct 0.0
foreach net_name {VDD VSS} {
  set voltage_file $ir_dir/ir_drop_${macro_mw}mW.$net_name.csv
  file delete $voltage_file
  analyze_power_grid -net $net_name -voltage_file $voltage_file

  set handle [open $voltage_file]
  gets $handle
  set rows 0
  set worst -1.0
  set worst_cell -1.0
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst - - x y voltage
    set drop [expr {$net_name eq "VDD" ? $supply - $voltage : $voltage}]
    if {$drop > $worst} {
      set worst $drop
      set worst_place "$inst ($x, $y)"
    }
    if {$inst in $macros} {
      set macro_drop($net_name,$inst) $drop
    } elseif {$drop > $worst_cell} {
      set worst_cell $drop
      set worst_cell_place "$inst ($x, $y)"
    }
    incr rows
  }
  close $handle
  if {$rows != $instances || $worst <= 0} {
    error "$net_name reaches $rows of $instances instances with a worst drop of [format %.3f [expr {1000 * $worst}]] mV"
  }

  set pct [expr {100 * $worst / $supply}]
  puts [format "ir drop %s: %.2f mV, %.3f%% of %.3f V, at %s" $net_name [expr {1000 * $worst}] $pct $supply \
    $worst_place]
  puts [format "ir drop %s cells: %.2f mV, %.3f%%, at %s" $net_name [expr {1000 * $worst_cell}] \
    [expr {100 * $worst_cell / $supply}] $worst_cell_place]
  if {$pct > $worst_pct} {
    set worst_pct $pct
    set worst_net $net_name
  }
}
foreach inst [lsort $macros] {
  puts [format "ir drop at %s: VDD %.2f mV, VSS %.2f mV" $inst [expr {1000 * $macro_drop(VDD,$inst)}] \
    [expr {1000 * $macro_drop(VSS,$inst)}]]
}
puts [format "ir drop worst rail: %s %.3f%% at %.3f ns with %.2f mW a macro" $worst_net $worst_pct $period_ns $macro_mw]
