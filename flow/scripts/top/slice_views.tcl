# Slice abstract and timing model

source $::env(VIEW_PLATFORM)
source $::env(PLATFORM_TCL)
set corner $::env(VIEW_CORNER)

# Read one corner only. With both loaded, the fast model gets the slow clock-to-output.
# The platform lists no typical files, and the kit names them as the slow ones with TT for SS.
set libraries [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES tt WC_NLDM_LIB_FILES} $corner]
set files [concat $::env($libraries) $::env(ADDITIONAL_LIBS)]
if {$corner eq "tt"} {
    set files [string map {_SS_ _TT_} $files]
}
foreach file $files {
    read_liberty $file
}
read_db $::env(VIEW_INPUT)

# Read the slice constraints without set_driving_cell. Every arc of the model would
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
read_sdc $sdc

# Estimate placed parasitics
source $::env(SET_RC_TCL)
estimate_parasitics -placement

# Leave the source latency out of the model
set_clock_latency -source 0 [all_clocks]

# Write the views
write_timing_model -library_name dcr_slice_$corner -cell_name dcr_slice dcr_slice_$corner.lib
puts "-- slice timing model: dcr_slice_$corner.lib"
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers dcr_slice.lef
    puts "-- slice abstract: dcr_slice.lef"
}
