# Top global route

source [file join [file dirname [info script]] setup.tcl]

# Read the constraints against the built tree, with scan_en free as at the clock tree stage
set ::env(DCR_LAYOUT_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Route signals on M2 to M7 and clocks on M4 to M7, and keep a quarter of each layer free
set_routing_layers -signal M2-M7 \
    -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_report_file reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "-- global route: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Repair on the routed estimates, then route the changed nets again
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
join_region [ord::get_db_block]
detailed_placement -max_displacement {150 100}
global_route -end_incremental -congestion_report_file reports/5_1_congestion_repair.rpt
check_placement -verbose
global_connect

# Report
estimate_parasitics -global_routing
puts [format "-- repaired at global route: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > reports/5_1_grt_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> reports/5_1_grt_timing.rpt
report_design_area

write_db $::env(TOP_OUTPUT)
