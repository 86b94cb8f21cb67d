source /opt/signoff/sdc.tcl

# clk_core
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# clk_apb
create_clock -name clk_apb -period 10000 [get_ports clk_apb]
set_clock_uncertainty -setup 200 [get_clocks clk_apb]
set_clock_uncertainty -hold 10 [get_clocks clk_apb]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so their own delays get twice the margin of the cells.
set macro_cells [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# test mode
# scan_mode high holds the reset synchronizers released while the chains shift
set_case_analysis 1 [get_ports scan_mode]
# scan_en high selects the shift input of every scan flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [get_ports carrier_*]
set_load 4 [get_ports {elem_* apb_* scan_out*}]

# carrier
set core_edge [at_mean_arrival clk_core]
set carrier_inputs [get_ports carrier_*]
set_input_delay {*}$core_edge -max 400 $carrier_inputs
set_input_delay {*}$core_edge -min 0 $carrier_inputs

# element ports
set elem_outputs [get_ports elem_*]
set_output_delay {*}$core_edge -max 500 $elem_outputs
set_output_delay {*}$core_edge -min 0 $elem_outputs

# apb
set apb_edge [at_mean_arrival clk_apb]
set apb_inputs [get_ports apb_* -filter {direction == input}]
set apb_outputs [get_ports apb_* -filter {direction == output}]
set_input_delay {*}$apb_edge -max 2000 $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max 2500 $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# scan chains, chain 15 holds the clk_apb flops
set core_scan {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_scan_in [get_ports $core_scan -filter {direction == input}]
set core_scan_out [get_ports $core_scan -filter {direction == output}]
set_input_delay {*}$core_edge -max 2000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 2000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out
set_input_delay {*}$apb_edge -max 2000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_edge -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[15]}]

# resets
set reset_inputs [get_ports {rst_core_n rst_apb_n}]
# The reset pins are asynchronous and reach only the clearing stages of the reset synchronizers, whose outputs
# scan_mode holds released while the chains shift. Their delay is bounded by 1 ns, the specification's longest
# bound, a tenth of the shift period of either clock, instead of a recovery check.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# The clearing stages release only on their own clock, two edges later, so removal at the pins is not checked.
set_false_path -hold -from $reset_inputs

# synchronizers
set sync_inputs [get_pins -of_objects [get_cells -hierarchical *_sync.meta*] -filter {name == D}]
# The first stage of every synchronizer samples a level from the other clock. Its path is bounded by 1 ns without
# clock latency, the specification's longest bound, so the level arrives within a tenth of a 10 ns shift period.
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
# A change at the first stage resolves in the second, so hold there is not checked.
set_false_path -hold -to $sync_inputs

# held data
foreach handshake {u_config_cdc u_slope_cdc u_status_cdc} {
  set request_held [get_cells -hierarchical $handshake.request_data*]
  set request_taken [get_cells -hierarchical $handshake.receive_data*]
  # Handshake data are held by the sender from before the request until after the acknowledge, which takes at
  # least two receiving edges, 20 ns in shift, so the path is bounded by the specification's longest bound of 1 ns.
  set_max_delay 1000 -ignore_clock_latency -from $request_held -to $request_taken
  # The held data do not change while the receiver takes them, so hold is not checked.
  set_false_path -hold -from $request_held -to $request_taken
}
set answer_held [get_cells -hierarchical u_slope_cdc.answer.answer_data*]
set answer_taken [get_cells -hierarchical u_slope_cdc.send_answer*]
# The answer is held by the receiver while the acknowledge is high, and the sender takes it after two of its own
# edges, 20 ns in shift, so the path is bounded by the specification's longest bound of 1 ns.
set_max_delay 1000 -ignore_clock_latency -from $answer_held -to $answer_taken
# The held answer does not change while the sender takes it, so hold is not checked.
set_false_path -hold -from $answer_held -to $answer_taken
