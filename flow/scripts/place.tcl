# Placement

source [file join [file dirname [info script]] setup.tcl]

# Read constraints, cell and layer limits
read_sdc $::env(SLICE_SDC)
set_dont_use $::env(SLICE_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Give each tie load its own tie cell, before buffers are removed
foreach setting {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
    lassign $::env($setting) tie_cell tie_pin
    set tie_lib [get_name [get_property [lindex [get_lib_cells $tie_cell] 0] library]]
    repair_tie_fanout -separation 0 $tie_lib/$tie_cell/$tie_pin
}

# Remove synthesis buffers and buffer the ports
remove_buffers
buffer_ports -inputs -outputs

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design

# Repair setup at the slow corner
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the supplies of the new cells
global_connect

# Report
estimate_parasitics -placement
puts [format "-- placed: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
report_design_area

write_db $::env(SLICE_OUTPUT)
