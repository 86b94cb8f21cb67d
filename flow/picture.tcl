source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $layout_dir/06_detail_place.def

# cells, macros and the keep-out's blockages, with the M9 straps faint and the lower grid hidden
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options [list Layers/$layer false]
}
lappend options {Blockages/Placement true} {Blockages/Routing true} \
  {Nets/Power false} {Nets/Ground false}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 1400 {*}$arguments $layout_dir/placed.png
