# Top timing on the slice timing model

set corner $::env(MODEL_CORNER)
set mode $::env(SIGNOFF_MODE)
set label "$corner $mode"

proc fail {text} {
    puts "MODEL SESSION $::label FAIL: $text"
    exit 1
}

# Read one corner of the kit and the slice model of that corner
set slice_lib [string map [list CORNER $corner] $::env(MODEL_SLICE_LIB)]
foreach file [list $::env(PHYS_PLATFORM) $slice_lib $::env(PHYS_TOP_DB) $::env(PHYS_TOP_SPEF) $::env(PHYS_TOP_SDC)] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}
source $::env(PHYS_PLATFORM)
source $::env(PLATFORM_TCL)
set corner_libs [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach file [concat $::env($corner_libs) $slice_lib] {
    read_liberty $file
}
puts "-- $label: read [llength $::env($corner_libs)] cell libraries and [file tail $slice_lib]"

# Read the final top database, as sign-off does, so that the port budgets leave the slices
# out of the mean clock arrival
read_db $::env(PHYS_TOP_DB)
set slices [lsort [lmap cell [get_cells u_slice_*] { get_full_name $cell }]]
foreach slice $slices {
    if {[get_property [get_cells $slice] is_hierarchical] || [get_property [get_cells $slice] ref_name] ne "dcr_slice"} {
        fail "$slice is not an instance of the dcr_slice model"
    }
}
if {[llength $slices] != 8} {
    fail "[llength $slices] slices found"
}

# Read the top's parasitics and constrain the mode with the tree built
read_spef $::env(PHYS_TOP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PHYS_TOP_SDC)
set_propagated_clock [all_clocks]

# Measure setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
puts [format "-- %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $label $setup_wns $setup_tns $hold_wns $hold_tns]

# Report the clock arrivals at the slice clock pins and the top's mean register arrival
set arrivals {}
foreach slice $slices {
    set pin [get_pins $slice/core_clk]
    lappend arrivals [get_property $pin arrival_max_rise]
    puts [format "-- %s: core_clk at %s/core_clk, late %.1f ps, early %.1f ps" $label $slice \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}
puts [format "-- %s: core_clk at the slice pins %.1f to %.1f ps, spread %.1f ps" $label \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
    [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
foreach clock {core_clk ahb_clk} {
    puts [format "-- %s: %s mean register arrival in the top %.1f ps" $label $clock [mean_clock_arrival $clock]]
}

# Write the worst paths and the boundary slacks
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
source [file join [file dirname [info script]] boundary_slack.tcl]
write_boundary_slacks $::env(MODEL_BOUNDARY)
puts [format "MODEL SESSION %s DONE: setup WNS %.1f ps, hold WNS %.1f ps" $label $setup_wns $hold_wns]
