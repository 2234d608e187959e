name,figure,value
mxu_tile,bench_macs_per_cycle,16
mxu_tile,bench_tile_read_cycles,4
mxu_tile,cell_area_um2,1735.78
mxu_tile,core_area_um2,2441.35
mxu_tile,die_area_um2,2659.46
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.012776
mxu_tile,period_ns,0.889
mxu_tile,power_mw,6.17128
mxu_tile,setup_slack_ns,0.022582
mxu_tile,synth_cells,8898
mxu_tile,timed_endpoints,7874
mxu_tile,wire_length_um,40675.8
