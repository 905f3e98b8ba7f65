# Abstract and timing model of a level

source $::env(VIEW_PLATFORM)
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)
set design dcr_slice
if {[info exists ::env(VIEW_DESIGN)]} {
    set design $::env(VIEW_DESIGN)
}

# Read one corner only. With both loaded, the fast model gets the slow clock-to-output.
# The platform lists no typical files, and the kit names them as the slow ones with TT for SS.
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt WC_NLDM_LIB_FILES} $corner]
set files $::env($libraries)
if {$corner eq "tt"} {
    set files [string map {_SS_ _TT_} $files]
}
if {[info exists ::env(VIEW_LIBS)]} {
    lappend files {*}[string map [list CORNER $corner] $::env(VIEW_LIBS)]
} else {
    lappend files {*}$::env(ADDITIONAL_LIBS)
}
foreach file $files {
    read_liberty $file
}
read_db $::env(VIEW_INPUT)

# Read the constraints without set_driving_cell. Every arc of the model would
# otherwise carry the clock port's driver, about 25 ps, and hide hold at the top.
set source [open $::env(VIEW_SDC)]
set text [read $source]
close $source
set sdc [file join [pwd] views_$corner.sdc]
set target [open $sdc w]
foreach line [split $text "\n"] {
    if {![string match "*set_driving_cell*" $line]} {
        puts $target $line
    }
}
close $target

# Take the routed level with its extracted parasitics, or estimate a placed one. The
# parasitics go first, since the port budgets measure the clock arrival when read.
set spef [file rootname $::env(VIEW_INPUT)].spef
set routed [file exists $spef]
if {$routed} {
    read_spef $spef
} else {
    source $::env(SET_RC_TCL)
    estimate_parasitics -placement
}
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
read_sdc $sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
puts "-- views of $design from [file tail $::env(VIEW_INPUT)], extracted parasitics: $routed, clock tree: $::clock_tree_built"

# Record the mean register arrival, to which the top balances its tree
set latency [open ${design}_$corner.latency w]
puts $latency [format "%.1f" [mean_clock_arrival core_clk]]
close $latency
puts [format "-- $design mean register arrival at %s: %.1f ps" $corner [mean_clock_arrival core_clk]]

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name ${design}_$corner -cell_name $design ${design}_$corner.lib
puts "-- timing model: ${design}_$corner.lib"
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $design.lef
    puts "-- abstract: $design.lef"
}
