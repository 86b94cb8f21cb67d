source [file join [file dirname [info script]] spare_settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_routed_stage 13_spare_route

set block [ord::get_db_block]
file mkdir $final_dir

# Fill stays from release 1.1, so this stage only checks and writes the views.
check_placement -verbose
detailed_route -check_only -output_drc $layout_dir/11_final.drc.rpt
check_routed_wiring

save_stage 11_final
write_def $final_dir/tbf.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final_dir/tbf.v
