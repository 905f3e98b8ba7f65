name,figure,value
dcr_slice,bench_drop_delay_growth,9
dcr_slice,bench_drop_line_cycles,550
dcr_slice,bench_line_cycles,550
dcr_slice,bench_mbist_cycles,2637
dcr_slice,cell_area_um2,5749.83
dcr_slice,core_area_um2,18835.8
dcr_slice,die_area_um2,18835.8
dcr_slice,excepted_endpoints,0
dcr_slice,exceptions,3
dcr_slice,hold_slack_ns,0.008565
dcr_slice,period_ns,0.889
dcr_slice,power_mw,27.4237
dcr_slice,setup_slack_ns,0.003182
dcr_slice,synth_cells,40630
dcr_slice,timed_endpoints,28050
dcr_slice,wire_length_um,250580
dcr_top,bench_drop_delay_growth,9
dcr_top,bench_drop_line_cycles,550
dcr_top,bench_line_cycles,550
dcr_top,bench_mbist_cycles,2637
dcr_top,cell_area_um2,5564.08
dcr_top,core_area_um2,194985
dcr_top,die_area_um2,195949
dcr_top,die_aspect,1.29986
dcr_top,excepted_endpoints,999
dcr_top,exceptions,12
dcr_top,hold_slack_ns,0.006427
dcr_top,max_delays_ns,4.889
dcr_top,period_ns,0.889
dcr_top,power_mw,233.207
dcr_top,setup_slack_ns,0.010893
dcr_top,synth_cells,30834
dcr_top,timed_endpoints,32886
dcr_top,wire_length_um,555319
