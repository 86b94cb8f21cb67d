set out_dir [lindex $argv 0]
set sdc [lindex $argv 1]
set tries [lindex $argv 2]
set sources [lrange $argv 3 end]
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set macros {fakeram_256x64 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46}

set_thread_count 4

# standard cells at SS, RVT first so that it sets the units
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}

# macros last, their views are in ns and typical only
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# wires
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells
# Flops stay RVT and have a scan twin (SDFH), so the flow can swap them in place. The platform's own bars on the
# smallest drives hold here too, so that repair in layout never meets a cell that synthesis was not allowed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DHL* DLL* DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers
# Broadcast copies and the crossing registers are equal or constant by design, so every register is kept by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top tbf $sources
read_sdc -read_dir /opt/signoff $sdc

# instantiated clock gates
set_dont_touch [get_cells -hierarchical *.u_icg]

# Synthesis aims 5% beyond the derate of the constraints, to leave room for what placement and wiring lose.
set_layout_estimate -figures {derate 0.05}
synthesize -effort high -tries $tries -stages $out_dir/stages

# asynchronous flops only in the reset synchronizers
foreach cell [get_cells -filter {ref_name =~ DFFASRHQN*}] {
  if {![string match {u_reset_*} [get_full_name $cell]]} {
    error "asynchronous flop [get_full_name $cell] lies outside the reset synchronizers"
  }
}

report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/timing.txt
report_wns >> $out_dir/timing.txt
report_tns >> $out_dir/timing.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage > $out_dir/area.txt
report_design_area >> $out_dir/area.txt
report_check_types > $out_dir/electrical.txt
report_self_check > $out_dir/self_check.txt
write_register_record $out_dir/registers.tsv
write_netlist $out_dir/tbf.v
