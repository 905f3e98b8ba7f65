name,figure,value
dcr_slice,bench_line_cycles,550
dcr_slice,bench_mbist_cycles,2628
dcr_slice,cell_area_um2,6221.53
dcr_slice,core_area_um2,19353.5
dcr_slice,die_area_um2,19353.5
dcr_slice,excepted_endpoints,0
dcr_slice,exceptions,3
dcr_slice,hold_slack_ns,0.00599
dcr_slice,period_ns,0.889
dcr_slice,power_mw,18.7598
dcr_slice,setup_slack_ns,-0.045178
dcr_slice,synth_cells,44949
dcr_slice,timed_endpoints,26790
dcr_slice,wire_length_um,261058
