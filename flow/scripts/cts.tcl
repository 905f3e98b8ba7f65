# Clock tree

source [file join [file dirname [info script]] setup.tcl]

# Read the constraints with scan_en free, so that repair also fixes hold on the shift paths
set ::env(DCR_LAYOUT_FLOW) 1
read_sdc $::env(SLICE_SDC)
set_dont_use $::env(SLICE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Build the tree for the registers alone, from LVT buffers, with clock wires estimated on M5
source [file join [file dirname [info script]] clock_gates.tcl]
set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set gates [detach_clock_gates $clock_net]
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
    -repair_clock_nets
hang_clock_gates $gates
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

# Read the port budgets again against the built tree
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "-- clock tree: mean register arrival %.1f ps at SS, %.1f ps at FF" \
    [mean_clock_arrival core_clk slow] [mean_clock_arrival core_clk fast]]
report_clock_skew -setup -corner slow > reports/4_cts_skew.rpt
report_clock_skew -hold -corner fast >> reports/4_cts_skew.rpt
puts [format "-- before repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Repair setup, then hold with a margin for the flat timing, where hold inside a block reads a few ps worse
repair_design
repair_timing -setup -setup_margin 0 -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
puts [format "-- clock tree stage: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > reports/4_cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> reports/4_cts_timing.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> reports/4_cts_timing.rpt
report_design_area

write_db $::env(SLICE_OUTPUT)
