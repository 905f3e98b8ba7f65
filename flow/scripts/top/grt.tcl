# Top global route

source [file join [file dirname [info script]] setup.tcl]

# Read the constraints against the built tree, with scan_en free as at the clock tree stage
set ::env(DCR_LAYOUT_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Route signals on M2 to M7 and clocks on M4 to M7. The band is the only horizontal room
# for the top logic, so the top keeps no layer capacity free, where the slice keeps a quarter.
# Ten overflow rounds left 20,309 overflowing tracks with a tenth kept free, against 3,253
# after two rounds with none.
set_routing_layers -signal M2-M7 \
    -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
pin_access

# Stop the overflow rounds after 10 and carry on with what is left, so that every run reaches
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
# Take the double-spacing rule off the tree's root nets. With overflow left, the router drops
# the rule from one net at a time and repeats all its rounds for each.
set rules 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules
    }
}
puts "-- non-default rule taken off $rules clock nets"

file delete -force reports/5_1_congestion.rpt
# Give the router 100 rounds. A net between two gaps that a slice separates needs a detour of up
# to 200 um through a channel, beyond the search box of the first rounds; after 10 rounds,
# 13 such nets still crossed slices, which leave no horizontal layer (run T15).
global_route -congestion_iterations 100 -allow_congestion -congestion_report_file reports/5_1_congestion.rpt -verbose
puts "-- global route overflow: [overflow reports/5_1_congestion.rpt]"
estimate_parasitics -global_routing
puts [format "-- global route: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Repair timing at the start of the detailed route stage, on the saved routes
check_placement -verbose
global_connect

# Report
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > reports/5_1_grt_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> reports/5_1_grt_timing.rpt
report_design_area

write_db $::env(TOP_OUTPUT)
