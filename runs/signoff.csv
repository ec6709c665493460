name,figure,value
tdr_tile,bench_operand_hop_cycles,2
tdr_tile,bench_return_hop_cycles,5
tdr_tile,cell_area_um2,3945.81
tdr_tile,core_area_um2,5887.02
tdr_tile,die_area_um2,6237.76
tdr_tile,excepted_endpoints,0
tdr_tile,exceptions,2
tdr_tile,hold_slack_ns,0.010801
tdr_tile,period_ns,1
tdr_tile,power_mw,12.6861
tdr_tile,setup_slack_ns,0.014669
tdr_tile,synth_cells,21264
tdr_tile,timed_endpoints,22712
tdr_tile,wire_length_um,133856
tdr_tile_1g2,bench_operand_hop_cycles,2
tdr_tile_1g2,bench_return_hop_cycles,5
tdr_tile_1g2,cell_area_um2,3942.9
tdr_tile_1g2,core_area_um2,5887.02
tdr_tile_1g2,die_area_um2,6237.76
tdr_tile_1g2,excepted_endpoints,0
tdr_tile_1g2,exceptions,2
tdr_tile_1g2,hold_slack_ns,0.011368
tdr_tile_1g2,period_ns,0.833
tdr_tile_1g2,power_mw,15.1433
tdr_tile_1g2,setup_slack_ns,0.020464
tdr_tile_1g2,synth_cells,21662
tdr_tile_1g2,timed_endpoints,22712
tdr_tile_1g2,wire_length_um,135693
tdr_tile_1g2_eco,bench_operand_hop_cycles,2
tdr_tile_1g2_eco,bench_return_hop_cycles,5
tdr_tile_1g2_eco,cell_area_um2,3948.13
tdr_tile_1g2_eco,core_area_um2,5887.02
tdr_tile_1g2_eco,die_area_um2,6237.76
tdr_tile_1g2_eco,excepted_endpoints,0
tdr_tile_1g2_eco,exceptions,2
tdr_tile_1g2_eco,hold_slack_ns,0.011513
tdr_tile_1g2_eco,period_ns,0.833
tdr_tile_1g2_eco,power_mw,15.0648
tdr_tile_1g2_eco,setup_slack_ns,0.019986
tdr_tile_1g2_eco,synth_cells,21662
tdr_tile_1g2_eco,timed_endpoints,22712
tdr_tile_1g2_eco,wire_length_um,135822
tdr_tile_eco,bench_operand_hop_cycles,2
tdr_tile_eco,bench_return_hop_cycles,5
tdr_tile_eco,cell_area_um2,3949.71
tdr_tile_eco,core_area_um2,5887.02
tdr_tile_eco,die_area_um2,6237.76
tdr_tile_eco,excepted_endpoints,0
tdr_tile_eco,exceptions,2
tdr_tile_eco,hold_slack_ns,0.010908
tdr_tile_eco,period_ns,1
tdr_tile_eco,power_mw,12.6144
tdr_tile_eco,setup_slack_ns,0.013212
tdr_tile_eco,synth_cells,21264
tdr_tile_eco,timed_endpoints,22712
tdr_tile_eco,wire_length_um,133937
tdr_top,bench_drain_flits_per_kcycle,1000
tdr_top,bench_operand_flits_per_kcycle,2000
tdr_top,cell_area_um2,3215.9
tdr_top,core_area_um2,98762.8
tdr_top,die_area_um2,98990.9
tdr_top,excepted_endpoints,204
tdr_top,exceptions,16
tdr_top,hold_slack_ns,0.009089
tdr_top,max_delays_ns,1
tdr_top,period_ns,1
tdr_top,power_mw,159.89
tdr_top,setup_slack_ns,0.018474
tdr_top,synth_cells,9190
tdr_top,timed_endpoints,34288
tdr_top,wire_length_um,210917
tdr_top_1g2,bench_drain_flits_per_kcycle,1000
tdr_top_1g2,bench_operand_flits_per_kcycle,2000
tdr_top_1g2,cell_area_um2,3232.17
tdr_top_1g2,core_area_um2,98762.8
tdr_top_1g2,die_area_um2,98990.9
tdr_top_1g2,excepted_endpoints,204
tdr_top_1g2,exceptions,16
tdr_top_1g2,hold_slack_ns,0.00028
tdr_top_1g2,max_delays_ns,0.833
tdr_top_1g2,period_ns,0.833
tdr_top_1g2,power_mw,192.59
tdr_top_1g2,setup_slack_ns,0.006383
tdr_top_1g2,synth_cells,9022
tdr_top_1g2,timed_endpoints,34300
tdr_top_1g2,wire_length_um,217772
tdr_top_1g2_eco,bench_drain_flits_per_kcycle,1000
tdr_top_1g2_eco,bench_operand_flits_per_kcycle,2000
tdr_top_1g2_eco,cell_area_um2,3236.75
tdr_top_1g2_eco,core_area_um2,98762.8
tdr_top_1g2_eco,die_area_um2,98990.9
tdr_top_1g2_eco,excepted_endpoints,204
tdr_top_1g2_eco,exceptions,16
tdr_top_1g2_eco,hold_slack_ns,0.00043
tdr_top_1g2_eco,max_delays_ns,0.833
tdr_top_1g2_eco,period_ns,0.833
tdr_top_1g2_eco,power_mw,191.534
tdr_top_1g2_eco,setup_slack_ns,0.005844
tdr_top_1g2_eco,synth_cells,9022
tdr_top_1g2_eco,timed_endpoints,34300
tdr_top_1g2_eco,wire_length_um,217823
tdr_top_eco,bench_drain_flits_per_kcycle,1000
tdr_top_eco,bench_operand_flits_per_kcycle,2000
tdr_top_eco,cell_area_um2,3222.35
tdr_top_eco,core_area_um2,98762.8
tdr_top_eco,die_area_um2,98990.9
tdr_top_eco,excepted_endpoints,204
tdr_top_eco,exceptions,16
tdr_top_eco,hold_slack_ns,0.009092
tdr_top_eco,max_delays_ns,1
tdr_top_eco,period_ns,1
tdr_top_eco,power_mw,159.935
tdr_top_eco,setup_slack_ns,0.018622
tdr_top_eco,synth_cells,9181
tdr_top_eco,timed_endpoints,34288
tdr_top_eco,wire_length_um,210923
tdr_top_nonfinite,bench_drain_flits_per_kcycle,1000
tdr_top_nonfinite,bench_operand_flits_per_kcycle,2000
tdr_top_nonfinite,cell_area_um2,3265.92
tdr_top_nonfinite,core_area_um2,98762.8
tdr_top_nonfinite,die_area_um2,98990.9
tdr_top_nonfinite,excepted_endpoints,208
tdr_top_nonfinite,exceptions,20
tdr_top_nonfinite,hold_slack_ns,0.008973
tdr_top_nonfinite,max_delays_ns,1
tdr_top_nonfinite,period_ns,1
tdr_top_nonfinite,power_mw,161.953
tdr_top_nonfinite,setup_slack_ns,0.010642
tdr_top_nonfinite,synth_cells,13301
tdr_top_nonfinite,timed_endpoints,34376
tdr_top_nonfinite,wire_length_um,212675
