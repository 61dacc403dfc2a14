name,figure,value
pimseq,bench_cycles,12541
pimseq,bench_req_per_cycle,1
pimseq,bench_rsp_per_cycle,1
pimseq,bench_single_pc_req_per_cycle,0.5701
pimseq,bench_window_end_ns,12605
pimseq,bench_window_start_ns,2605
pimseq,cell_area_um2,10780.1
pimseq,core_area_um2,33533.7
pimseq,die_area_um2,34351.4
pimseq,excepted_endpoints,2540
pimseq,exceptions,45
pimseq,hold_slack_ns,0.009898
pimseq,max_delays_ns,0.8
pimseq,period_ns,1.25
pimseq,power_mw,68.1286
pimseq,setup_slack_ns,0.231886
pimseq,synth_cells,43930
pimseq,timed_endpoints,99730
pimseq,wire_length_um,699489
pimseq-1ghz,bench_cycles,12540
pimseq-1ghz,bench_req_per_cycle,1
pimseq-1ghz,bench_rsp_per_cycle,1
pimseq-1ghz,bench_single_pc_req_per_cycle,0.5701
pimseq-1ghz,bench_window_end_ns,10083
pimseq-1ghz,bench_window_start_ns,2083
pimseq-1ghz,cell_area_um2,10780.1
pimseq-1ghz,core_area_um2,33533.7
pimseq-1ghz,die_area_um2,34351.4
pimseq-1ghz,excepted_endpoints,2540
pimseq-1ghz,exceptions,45
pimseq-1ghz,hold_slack_ns,0.009898
pimseq-1ghz,logic_power_mw,16.3807
pimseq-1ghz,max_delays_ns,0.8
pimseq-1ghz,period_ns,1
pimseq-1ghz,power_mw,84.7683
pimseq-1ghz,setup_slack_ns,0.055414
pimseq-1ghz,synth_cells,43930
pimseq-1ghz,timed_endpoints,99730
pimseq-1ghz,wire_length_um,699489
pimseq-eco,bench_cycles,12533
pimseq-eco,bench_req_per_cycle,1
pimseq-eco,bench_rsp_per_cycle,1
pimseq-eco,bench_single_pc_req_per_cycle,0.5703
pimseq-eco,bench_window_end_ns,12605
pimseq-eco,bench_window_start_ns,2605
pimseq-eco,cell_area_um2,10496.8
pimseq-eco,core_area_um2,33533.7
pimseq-eco,die_area_um2,34351.4
pimseq-eco,excepted_endpoints,2540
pimseq-eco,exceptions,45
pimseq-eco,hold_slack_ns,0.008619
pimseq-eco,logic_power_mw,12.8366
pimseq-eco,max_delays_ns,0.8
pimseq-eco,period_ns,1.25
pimseq-eco,power_mw,67.8567
pimseq-eco,setup_slack_ns,0.160779
pimseq-eco,synth_cells,42791
pimseq-eco,timed_endpoints,99237
pimseq-eco,wire_length_um,720135
pimseq-fix,bench_cycles,12541
pimseq-fix,bench_req_per_cycle,1
pimseq-fix,bench_rsp_per_cycle,1
pimseq-fix,bench_single_pc_req_per_cycle,0.5703
pimseq-fix,bench_window_end_ns,12605
pimseq-fix,bench_window_start_ns,2605
pimseq-fix,cell_area_um2,10908.7
pimseq-fix,core_area_um2,33533.7
pimseq-fix,die_area_um2,34351.4
pimseq-fix,excepted_endpoints,2540
pimseq-fix,exceptions,45
pimseq-fix,hold_slack_ns,0.011405
pimseq-fix,max_delays_ns,0.8
pimseq-fix,period_ns,1.25
pimseq-fix,power_mw,68.4105
pimseq-fix,setup_slack_ns,0.040758
pimseq-fix,synth_cells,43678
pimseq-fix,timed_endpoints,100229
pimseq-fix,wire_length_um,726230
pimseq-fix-1ghz,bench_cycles,12540
pimseq-fix-1ghz,bench_req_per_cycle,1
pimseq-fix-1ghz,bench_rsp_per_cycle,1
pimseq-fix-1ghz,bench_single_pc_req_per_cycle,0.5703
pimseq-fix-1ghz,bench_window_end_ns,10083
pimseq-fix-1ghz,bench_window_start_ns,2083
pimseq-fix-1ghz,cell_area_um2,10908.7
pimseq-fix-1ghz,core_area_um2,33533.7
pimseq-fix-1ghz,die_area_um2,34351.4
pimseq-fix-1ghz,excepted_endpoints,2540
pimseq-fix-1ghz,exceptions,45
pimseq-fix-1ghz,hold_slack_ns,0.011405
pimseq-fix-1ghz,logic_power_mw,16.7297
pimseq-fix-1ghz,max_delays_ns,0.8
pimseq-fix-1ghz,period_ns,1
pimseq-fix-1ghz,power_mw,85.1205
pimseq-fix-1ghz,setup_slack_ns,0.040758
pimseq-fix-1ghz,synth_cells,43678
pimseq-fix-1ghz,timed_endpoints,100229
pimseq-fix-1ghz,wire_length_um,726230
pimseq-narrow,bench_cycles,12541
pimseq-narrow,bench_req_per_cycle,1
pimseq-narrow,bench_rsp_per_cycle,1
pimseq-narrow,bench_single_pc_req_per_cycle,0.5701
pimseq-narrow,bench_window_end_ns,12605
pimseq-narrow,bench_window_start_ns,2605
pimseq-narrow,cell_area_um2,10812.4
pimseq-narrow,core_area_um2,33536.3
pimseq-narrow,die_area_um2,34338.2
pimseq-narrow,excepted_endpoints,2540
pimseq-narrow,exceptions,45
pimseq-narrow,hold_slack_ns,0.00959
pimseq-narrow,max_delays_ns,0.8
pimseq-narrow,period_ns,1.25
pimseq-narrow,power_mw,67.9958
pimseq-narrow,setup_slack_ns,0.163752
pimseq-narrow,synth_cells,43930
pimseq-narrow,timed_endpoints,100078
pimseq-narrow,wire_length_um,658099
pimseq-narrow-1ghz,bench_cycles,12540
pimseq-narrow-1ghz,bench_req_per_cycle,1
pimseq-narrow-1ghz,bench_rsp_per_cycle,1
pimseq-narrow-1ghz,bench_single_pc_req_per_cycle,0.5701
pimseq-narrow-1ghz,bench_window_end_ns,10083
pimseq-narrow-1ghz,bench_window_start_ns,2083
pimseq-narrow-1ghz,cell_area_um2,10812.4
pimseq-narrow-1ghz,core_area_um2,33536.3
pimseq-narrow-1ghz,die_area_um2,34338.2
pimseq-narrow-1ghz,excepted_endpoints,2540
pimseq-narrow-1ghz,exceptions,45
pimseq-narrow-1ghz,hold_slack_ns,0.00959
pimseq-narrow-1ghz,logic_power_mw,16.2033
pimseq-narrow-1ghz,max_delays_ns,0.8
pimseq-narrow-1ghz,period_ns,1
pimseq-narrow-1ghz,power_mw,84.6031
pimseq-narrow-1ghz,setup_slack_ns,0.033752
pimseq-narrow-1ghz,synth_cells,43930
pimseq-narrow-1ghz,timed_endpoints,100078
pimseq-narrow-1ghz,wire_length_um,658099
