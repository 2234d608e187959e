name,figure,value
mxu_tile,bench_acc_per_cycle,1
mxu_tile,cell_area_um2,1735.78
mxu_tile,core_area_um2,2441.35
mxu_tile,die_area_um2,2659.46
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.012776
mxu_tile,period_ns,0.889
mxu_tile,power_mw,6.72508
mxu_tile,setup_slack_ns,0.022582
mxu_tile,synth_cells,8898
mxu_tile,timed_endpoints,7874
mxu_tile,wire_length_um,40675.8
sabal_mxu,bench_macs_per_cycle,16
sabal_mxu,bench_tile_read_cycles,4
sabal_mxu,cell_area_um2,3398.45
sabal_mxu,core_area_um2,72626.2
sabal_mxu,die_area_um2,73796.7
sabal_mxu,excepted_endpoints,2278
sabal_mxu,exceptions,12
sabal_mxu,hold_slack_ns,0.002645
sabal_mxu,max_delays_ns,5.889
sabal_mxu,period_ns,0.889
sabal_mxu,power_mw,117.351
sabal_mxu,setup_slack_ns,0.036662
sabal_mxu,synth_cells,13354
sabal_mxu,timed_endpoints,11438
sabal_mxu,wire_length_um,318175
