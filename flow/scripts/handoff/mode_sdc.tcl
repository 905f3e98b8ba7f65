# Resolved constraints of one mode

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set resolved [expr {[info exists ::env(HANDOFF_RESOLVED)] && $::env(HANDOFF_RESOLVED) eq "1"}]
set ::env(SIGNOFF_MODE) $mode
set ::env(DCR_LAYOUT_FLOW) ""

# Read the sign-off corners, each with its own macro or slice models
source $::env(HANDOFF_PLATFORM)
suppress_msg 1111 1140 1212
set extra $::env(HANDOFF_LIBS)
if {$extra eq ""} {
    set extra $::env(ADDITIONAL_LIBS)
}
define_corners ss ff
foreach corner {ss ff} {
    set kit [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
    foreach file [concat $::env($kit) [string map [list CORNER $corner] $extra]] {
        read_liberty -corner $corner $file
    }
}

# Link the delivered netlist with its parasitics
read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
puts "-- $design $mode: netlist and SPEF read, $unannotated drivers unannotated"

# Read the constraints with the tree built, so that the port budgets count from the mean
# clock arrival, and keep the clocks propagated in what is written
set ::clock_tree_built 1
# HANDOFF_SDC lists the files that sign-off reads in the mode, in its order, or the one
# resolved file
set sdc_files [regexp -all -inline {\S+} $::env(HANDOFF_SDC)]
if {[llength $sdc_files] == 0} {
    error "handoff: no constraint file for $design $mode"
}
foreach file $sdc_files {
    read_sdc $file
}
if {!$resolved} {
    set_propagated_clock [all_clocks]
}
set names {}
foreach file $sdc_files {
    lappend names [file tail $file]
}
puts "-- $design $mode: [llength [all_clocks]] clocks from [join $names {, }]"

# Record the slacks that the resolved file must reproduce
set figures [open $::env(HANDOFF_FIGURES) w]
foreach corner {ss ff} {
    set line [format "%s %s %s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $design $mode $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    puts $figures $line
    puts "-- $line"
}
close $figures

# Write the mode's constraints
if {!$resolved} {
    set written $::env(HANDOFF_OUTPUT).written
    write_sdc -no_timestamp -digits 3 $written
    set source [open $written]
    set text [read $source]
    close $source
    set target [open $::env(HANDOFF_OUTPUT) w]
    puts $target "# $design constraints, mode $mode, resolved by make handoff; times in ps, capacitances in fF"
    puts $target "# The port budgets count from the register clock pin given by -reference_pin."
    puts -nonewline $target $text
    close $target
    file delete $written
    puts "-- $design $mode: resolved constraints in $::env(HANDOFF_OUTPUT)"
}
