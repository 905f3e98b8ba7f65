# Fill and final views

source [file join [file dirname [info script]] setup.tcl]
source $::env(SLICE_FINISH)

# Fill the empty sites, decaps first
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the database, DEF and netlist before extraction
write_db $::env(SLICE_OUTPUT)
set final [file rootname $::env(SLICE_OUTPUT)]
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final.v

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
read_spef $final.spef

# Report timing on the extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
puts [format "-- final, extracted: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > reports/6_final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> reports/6_final_timing.rpt
report_design_area
