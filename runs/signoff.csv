name,figure,value
dcr_slice,bench_line_cycles,550
dcr_slice,bench_mbist_cycles,2637
dcr_slice,cell_area_um2,5748.89
dcr_slice,core_area_um2,18835.8
dcr_slice,die_area_um2,18835.8
dcr_slice,excepted_endpoints,0
dcr_slice,exceptions,3
dcr_slice,hold_slack_ns,0.007672
dcr_slice,period_ns,0.889
dcr_slice,power_mw,18.7936
dcr_slice,setup_slack_ns,0.002878
dcr_slice,synth_cells,40630
dcr_slice,timed_endpoints,28050
dcr_slice,wire_length_um,250329
