name,figure,value
tdr_tile,bench_operand_hop_cycles,2
tdr_tile,bench_return_hop_cycles,5
tdr_tile,cell_area_um2,3955.6
tdr_tile,core_area_um2,5887.02
tdr_tile,die_area_um2,6237.76
tdr_tile,excepted_endpoints,0
tdr_tile,exceptions,1
tdr_tile,hold_slack_ns,0.011268
tdr_tile,period_ns,1
tdr_tile,power_mw,12.7157
tdr_tile,setup_slack_ns,0.017001
tdr_tile,synth_cells,21130
tdr_tile,timed_endpoints,28175
tdr_tile,wire_length_um,136120
tdr_tile_1g2,bench_operand_hop_cycles,2
tdr_tile_1g2,bench_return_hop_cycles,5
tdr_tile_1g2,cell_area_um2,3944.31
tdr_tile_1g2,core_area_um2,5887.02
tdr_tile_1g2,die_area_um2,6237.76
tdr_tile_1g2,excepted_endpoints,0
tdr_tile_1g2,exceptions,1
tdr_tile_1g2,hold_slack_ns,0.011571
tdr_tile_1g2,period_ns,0.833
tdr_tile_1g2,power_mw,15.2074
tdr_tile_1g2,setup_slack_ns,0.024109
tdr_tile_1g2,synth_cells,21713
tdr_tile_1g2,timed_endpoints,28103
tdr_tile_1g2,wire_length_um,136395
tdr_tile_1g2_eco,bench_operand_hop_cycles,2
tdr_tile_1g2_eco,bench_return_hop_cycles,5
tdr_tile_1g2_eco,cell_area_um2,3948.85
tdr_tile_1g2_eco,core_area_um2,5887.02
tdr_tile_1g2_eco,die_area_um2,6237.76
tdr_tile_1g2_eco,excepted_endpoints,0
tdr_tile_1g2_eco,exceptions,1
tdr_tile_1g2_eco,hold_slack_ns,0.011605
tdr_tile_1g2_eco,period_ns,0.833
tdr_tile_1g2_eco,power_mw,15.1194
tdr_tile_1g2_eco,setup_slack_ns,0.019152
tdr_tile_1g2_eco,synth_cells,21713
tdr_tile_1g2_eco,timed_endpoints,28103
tdr_tile_1g2_eco,wire_length_um,136494
tdr_tile_eco,bench_operand_hop_cycles,2
tdr_tile_eco,bench_return_hop_cycles,5
tdr_tile_eco,cell_area_um2,3962.33
tdr_tile_eco,core_area_um2,5887.02
tdr_tile_eco,die_area_um2,6237.76
tdr_tile_eco,excepted_endpoints,0
tdr_tile_eco,exceptions,1
tdr_tile_eco,hold_slack_ns,0.011296
tdr_tile_eco,period_ns,1
tdr_tile_eco,power_mw,12.646
tdr_tile_eco,setup_slack_ns,0.016081
tdr_tile_eco,synth_cells,21130
tdr_tile_eco,timed_endpoints,28175
tdr_tile_eco,wire_length_um,136279
tdr_top,bench_drain_flits_per_kcycle,1000
tdr_top,bench_operand_flits_per_kcycle,2000
tdr_top,cell_area_um2,3287.8
tdr_top,core_area_um2,98762.8
tdr_top,die_area_um2,98990.9
tdr_top,excepted_endpoints,204
tdr_top,exceptions,16
tdr_top,hold_slack_ns,0.009468
tdr_top,max_delays_ns,1
tdr_top,period_ns,1
tdr_top,power_mw,160.511
tdr_top,setup_slack_ns,0.01674
tdr_top,synth_cells,11250
tdr_top,timed_endpoints,40512
tdr_top,wire_length_um,221861
tdr_top_1g2,bench_drain_flits_per_kcycle,1000
tdr_top_1g2,bench_operand_flits_per_kcycle,2000
tdr_top_1g2,cell_area_um2,3275.59
tdr_top_1g2,core_area_um2,98762.8
tdr_top_1g2,die_area_um2,98990.9
tdr_top_1g2,excepted_endpoints,204
tdr_top_1g2,exceptions,16
tdr_top_1g2,hold_slack_ns,0.00647
tdr_top_1g2,max_delays_ns,0.833
tdr_top_1g2,period_ns,0.833
tdr_top_1g2,power_mw,194.316
tdr_top_1g2,setup_slack_ns,0.015921
tdr_top_1g2,synth_cells,11220
tdr_top_1g2,timed_endpoints,40413
tdr_top_1g2,wire_length_um,206374
tdr_top_1g2_eco,bench_drain_flits_per_kcycle,1000
tdr_top_1g2_eco,bench_operand_flits_per_kcycle,2000
tdr_top_1g2_eco,cell_area_um2,3280.03
tdr_top_1g2_eco,core_area_um2,98762.8
tdr_top_1g2_eco,die_area_um2,98990.9
tdr_top_1g2_eco,excepted_endpoints,204
tdr_top_1g2_eco,exceptions,16
tdr_top_1g2_eco,hold_slack_ns,0.005058
tdr_top_1g2_eco,max_delays_ns,0.833
tdr_top_1g2_eco,period_ns,0.833
tdr_top_1g2_eco,power_mw,192.522
tdr_top_1g2_eco,setup_slack_ns,0.013514
tdr_top_1g2_eco,synth_cells,11220
tdr_top_1g2_eco,timed_endpoints,40413
tdr_top_1g2_eco,wire_length_um,206417
tdr_top_eco,bench_drain_flits_per_kcycle,1000
tdr_top_eco,bench_operand_flits_per_kcycle,2000
tdr_top_eco,cell_area_um2,3297.09
tdr_top_eco,core_area_um2,98762.8
tdr_top_eco,die_area_um2,98990.9
tdr_top_eco,excepted_endpoints,204
tdr_top_eco,exceptions,16
tdr_top_eco,hold_slack_ns,0.009342
tdr_top_eco,max_delays_ns,1
tdr_top_eco,period_ns,1
tdr_top_eco,power_mw,159.672
tdr_top_eco,setup_slack_ns,0.016707
tdr_top_eco,synth_cells,11250
tdr_top_eco,timed_endpoints,40512
tdr_top_eco,wire_length_um,221869
tdr_top_nonfinite,bench_drain_flits_per_kcycle,1000
tdr_top_nonfinite,bench_operand_flits_per_kcycle,2000
tdr_top_nonfinite,cell_area_um2,3297.09
tdr_top_nonfinite,core_area_um2,98762.8
tdr_top_nonfinite,die_area_um2,98990.9
tdr_top_nonfinite,excepted_endpoints,208
tdr_top_nonfinite,exceptions,20
tdr_top_nonfinite,hold_slack_ns,0.009341
tdr_top_nonfinite,max_delays_ns,1
tdr_top_nonfinite,period_ns,1
tdr_top_nonfinite,power_mw,159.675
tdr_top_nonfinite,setup_slack_ns,0.016707
tdr_top_nonfinite,synth_cells,16468
tdr_top_nonfinite,timed_endpoints,40518
tdr_top_nonfinite,wire_length_um,223713
