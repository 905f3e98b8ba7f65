# Top global route

source [file join [file dirname [info script]] setup.tcl]

# Read the constraints against the built tree, with scan_en free as at the clock tree stage
set ::env(DCR_LAYOUT_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Route signals on M2 to M7 and clocks on M4 to M7. The band is the only horizontal room
# for the top logic, so the top keeps a tenth of each layer free where the slice keeps a quarter.
set_routing_layers -signal M2-M7 \
    -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.10
pin_access

# Stop the overflow rounds after 20 and carry on with what is left, so that every run reaches
# a layout. The overflow is counted from the congestion report.
proc overflow {report} {
    set total 0
    set edges 0
    if {[file exists $report]} {
        set file [open $report]
        foreach line [split [read $file] "\n"] {
            if {[regexp {overflow:([0-9]+)} $line -> count]} {
                incr total $count
                incr edges
            }
        }
        close $file
    }
    return "$total on $edges congested edges"
}
file delete -force reports/5_1_congestion.rpt reports/5_1_congestion_repair.rpt
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file reports/5_1_congestion.rpt -verbose
puts "-- global route overflow: [overflow reports/5_1_congestion.rpt]"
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
puts "-- overflow after repair: [overflow reports/5_1_congestion_repair.rpt]"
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
