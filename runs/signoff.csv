name,figure,value
tbf,bench_frame_cycles,256
tbf,bench_latency_cycles,528
tbf,bench_latency_spread_cycles,0
tbf,bench_valid_pct,100
tbf,cell_area_um2,7549.92
tbf,core_area_um2,21141.1
tbf,die_area_um2,21786.5
tbf,excepted_endpoints,680
tbf,exceptions,20
tbf,hold_slack_ns,0.009729
tbf,max_delays_ns,1
tbf,period_ns,1
tbf,power_mw,74.9457
tbf,setup_slack_ns,0.049064
tbf,synth_cells,44104
tbf,timed_endpoints,33624
tbf,wire_length_um,214376
tbf_1_0,bench_frame_cycles,256
tbf_1_0,bench_latency_cycles,528
tbf_1_0,bench_latency_spread_cycles,0
tbf_1_0,bench_valid_pct,100
tbf_1_0,cell_area_um2,7465.28
tbf_1_0,core_area_um2,21141.1
tbf_1_0,die_area_um2,21786.5
tbf_1_0,excepted_endpoints,676
tbf_1_0,exceptions,20
tbf_1_0,hold_slack_ns,0.009713
tbf_1_0,max_delays_ns,1
tbf_1_0,period_ns,1
tbf_1_0,power_mw,74.8996
tbf_1_0,setup_slack_ns,0.049062
tbf_1_0,synth_cells,45409
tbf_1_0,timed_endpoints,33576
tbf_1_0,wire_length_um,210105
tbf_2_0,bench_frame_cycles,256
tbf_2_0,bench_latency_cycles,528
tbf_2_0,bench_latency_spread_cycles,0
tbf_2_0,bench_valid_pct,100
tbf_2_0,cell_area_um2,7575.46
tbf_2_0,core_area_um2,21141.1
tbf_2_0,die_area_um2,21786.5
tbf_2_0,excepted_endpoints,680
tbf_2_0,exceptions,20
tbf_2_0,hold_slack_ns,0.008661
tbf_2_0,max_delays_ns,1.833
tbf_2_0,period_ns,0.833
tbf_2_0,power_mw,85.2672
tbf_2_0,setup_slack_ns,0.031619
tbf_2_0,synth_cells,45789
tbf_2_0,timed_endpoints,33624
tbf_2_0,wire_length_um,217469
tbf_3_0,bench_frame_cycles,256
tbf_3_0,bench_latency_cycles,528
tbf_3_0,bench_latency_spread_cycles,0
tbf_3_0,bench_valid_pct,100
tbf_3_0,cell_area_um2,7457.86
tbf_3_0,core_area_um2,16674.8
tbf_3_0,die_area_um2,17248.7
tbf_3_0,excepted_endpoints,680
tbf_3_0,exceptions,20
tbf_3_0,hold_slack_ns,0.009448
tbf_3_0,max_delays_ns,1
tbf_3_0,period_ns,1
tbf_3_0,power_mw,75.3928
tbf_3_0,setup_slack_ns,0.045625
tbf_3_0,synth_cells,43989
tbf_3_0,timed_endpoints,33624
tbf_3_0,wire_length_um,204661
tbf_3_1,bench_frame_cycles,256
tbf_3_1,bench_latency_cycles,528
tbf_3_1,bench_latency_spread_cycles,0
tbf_3_1,bench_valid_pct,100
tbf_3_1,cell_area_um2,7467.42
tbf_3_1,core_area_um2,16674.8
tbf_3_1,die_area_um2,17248.7
tbf_3_1,excepted_endpoints,680
tbf_3_1,exceptions,20
tbf_3_1,hold_slack_ns,0.010963
tbf_3_1,max_delays_ns,1
tbf_3_1,period_ns,1
tbf_3_1,power_mw,61.7974
tbf_3_1,setup_slack_ns,0.044512
tbf_3_1,synth_cells,43921
tbf_3_1,timed_endpoints,33636
tbf_3_1,wire_length_um,194007
tbf_4_0,bench_frame_cycles,256
tbf_4_0,bench_latency_cycles,528
tbf_4_0,bench_latency_spread_cycles,0
tbf_4_0,bench_valid_pct,100
tbf_4_0,cell_area_um2,7604.04
tbf_4_0,core_area_um2,16674.8
tbf_4_0,die_area_um2,17248.7
tbf_4_0,excepted_endpoints,680
tbf_4_0,exceptions,20
tbf_4_0,hold_slack_ns,0.009019
tbf_4_0,max_delays_ns,1.833
tbf_4_0,period_ns,0.833
tbf_4_0,power_mw,69.6581
tbf_4_0,setup_slack_ns,0.034026
tbf_4_0,synth_cells,46069
tbf_4_0,timed_endpoints,33636
tbf_4_0,wire_length_um,208444
