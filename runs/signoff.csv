name,figure,value
mxu_tile,bench_acc_per_cycle,1
mxu_tile,cell_area_um2,1714.75
mxu_tile,core_area_um2,2441.35
mxu_tile,die_area_um2,2659.46
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.008544
mxu_tile,period_ns,0.889
mxu_tile,power_mw,6.303
mxu_tile,setup_slack_ns,0.115299
mxu_tile,synth_cells,8834
mxu_tile,timed_endpoints,7216
mxu_tile,wire_length_um,38658.3
mxu_tile_1250,bench_acc_per_cycle,1
mxu_tile_1250,cell_area_um2,1714.75
mxu_tile_1250,core_area_um2,2441.35
mxu_tile_1250,die_area_um2,2659.46
mxu_tile_1250,excepted_endpoints,0
mxu_tile_1250,exceptions,2
mxu_tile_1250,hold_slack_ns,0.008544
mxu_tile_1250,period_ns,0.8
mxu_tile_1250,power_mw,7.00014
mxu_tile_1250,setup_slack_ns,0.026299
mxu_tile_1250,synth_cells,8834
mxu_tile_1250,timed_endpoints,7216
mxu_tile_1250,wire_length_um,38658.3
sabal_mxu,bench_macs_per_cycle,16
sabal_mxu,bench_tile_read_cycles,4
sabal_mxu,cell_area_um2,3419.13
sabal_mxu,core_area_um2,72626.2
sabal_mxu,die_area_um2,73796.7
sabal_mxu,excepted_endpoints,1240
sabal_mxu,exceptions,12
sabal_mxu,hold_slack_ns,0.00741
sabal_mxu,max_delays_ns,5.889
sabal_mxu,period_ns,0.889
sabal_mxu,power_mw,110.467
sabal_mxu,setup_slack_ns,0.054454
sabal_mxu,synth_cells,13371
sabal_mxu,timed_endpoints,13460
sabal_mxu,wire_length_um,281207
sabal_mxu_1250,bench_macs_per_cycle,16
sabal_mxu_1250,bench_tile_read_cycles,4
sabal_mxu_1250,cell_area_um2,3419.13
sabal_mxu_1250,core_area_um2,72626.2
sabal_mxu_1250,die_area_um2,73796.7
sabal_mxu_1250,excepted_endpoints,1240
sabal_mxu_1250,exceptions,12
sabal_mxu_1250,hold_slack_ns,0.00741
sabal_mxu_1250,max_delays_ns,5.8
sabal_mxu_1250,period_ns,0.8
sabal_mxu_1250,power_mw,122.625
sabal_mxu_1250,setup_slack_ns,0.013479
sabal_mxu_1250,synth_cells,13371
sabal_mxu_1250,timed_endpoints,13460
sabal_mxu_1250,wire_length_um,281207
