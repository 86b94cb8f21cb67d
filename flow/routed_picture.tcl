source [file join [file dirname [info script]] settings.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef [glob $platform/lef/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}
read_def $layout_dir/11_final.def

# signal routing on M2 to M7 over the cells, with the supply nets and fillers hidden
set options {{Nets/Power false} {Nets/Ground false} {Blockages/Routing true} {Layers/M8 false} {Layers/M9 false}
  {Layers/V8 false}}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
save_image -width 720 {*}$arguments $layout_dir/routed.png
