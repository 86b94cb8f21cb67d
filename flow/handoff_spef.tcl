source [file join [file dirname [info script]] settings.tcl]

set handoff_dir [file join [file dirname $layout_dir] handoff]
file mkdir $handoff_dir

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def [file join [file dirname $layout_dir] final tbf.def]

# The technology LEF gives the cuts no resistance. Each cut gets the platform's via resistance in ohms, as the
# sign-off extraction sets it, and V9, which the platform leaves out, gets that of V8.
set cut_ohms {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cut_ohms {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The kit's rules hold a single model, so the maximum, minimum and typical RC are one extraction and the three
# corners get the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS FF TT} {
  write_spef $handoff_dir/tbf.$corner.spef
}
