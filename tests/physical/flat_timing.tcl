# Flat timing of dcr_top and its slices

set corner $::env(FLAT_CORNER)
set mode $::env(SIGNOFF_MODE)
set label "$corner $mode"
set problems {}

proc fail {text} {
    puts "FLAT SESSION $::label FAIL: $text"
    exit 1
}

# Check the inputs
if {$::env(PHYS_FLAT_PARASITICS) ni {spef none} || $::env(PHYS_FLAT_CLOCKS) ni {propagated ideal}} {
    fail "parasitics '$::env(PHYS_FLAT_PARASITICS)' or clocks '$::env(PHYS_FLAT_CLOCKS)' not understood"
}
set spefs [list $::env(PHYS_TOP_SPEF) $::env(PHYS_SLICE_SPEF)]
if {$::env(PHYS_FLAT_PARASITICS) eq "none"} {
    set spefs {}
}
set sdc_files [regexp -all -inline {\S+} $::env(FLAT_SDC_FILES)]
if {![llength $sdc_files]} {
    fail "no constraint files"
}
foreach file [concat $::env(PHYS_PLATFORM) $::env(PHYS_MACRO_LIBS) $::env(PHYS_SLICE_NETLIST) \
        $::env(PHYS_TOP_NETLIST) $sdc_files $spefs] {
    if {![file readable $file]} {
        fail "missing file $file"
    }
}

# Read one corner of the kit and the macros' one typical view
source $::env(PHYS_PLATFORM)
set corner_libs [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]

# Quiet the kit's known library warnings, as the flow's own sessions do
suppress_msg 1111 1140
foreach file [concat $::env($corner_libs) $::env(PHYS_MACRO_LIBS)] {
    read_liberty $file
}
puts "-- $label: read [llength $::env($corner_libs)] cell libraries ($corner_libs) and [llength $::env(PHYS_MACRO_LIBS)] macro libraries"

# Check the units, since the SDC is written in ps and fF
with_output_to_variable units { report_units }
if {![regexp {time 1ps} $units] || ![regexp {capacitance 1fF} $units]} {
    fail "library units are not ps and fF: [string map {\n ,} [string trim $units]]"
}

# Link the top with the slice as its netlist
read_verilog $::env(PHYS_SLICE_NETLIST)
read_verilog $::env(PHYS_TOP_NETLIST)
if {[catch {link_design -no_black_boxes dcr_top} linked] || $linked ne "1"} {
    fail "dcr_top not linked ($linked), the warnings above name what is missing"
}

# Check that every slice is linked to its netlist and every leaf to a library cell
set slices {}
foreach cell [get_cells u_slice_*] {
    if {[get_property $cell ref_name] eq "dcr_slice" && [get_property $cell is_hierarchical]} {
        lappend slices [get_full_name $cell]
    }
}
set slices [lsort $slices]
set expected {}
for {set index 0} {$index < 8} {incr index} {
    lappend expected u_slice_$index
}
if {$slices ne $expected} {
    fail "slices linked as netlists: [llength $slices] ([join $slices { }])"
}
set leaves 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set instance [$iterator next]
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unlinked [get_full_name $instance]
    }
}
$iterator finish
if {[llength $unlinked]} {
    fail "[llength $unlinked] instances without a library cell, such as [lrange $unlinked 0 4]"
}
puts "-- $label: dcr_top linked flat, [llength $slices] slices as netlists, $leaves leaf instances"

# Read the parasitics of the top and of each slice copy
if {[llength $spefs]} {
    read_spef $::env(PHYS_TOP_SPEF)
    foreach slice $slices {
        read_spef -path $slice $::env(PHYS_SLICE_SPEF)
    }
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "report_parasitic_annotation not understood: [string range $annotation 0 200]"
    }

    # Sort the unannotated drivers by load. A driver without loads (an unused input pin, a
    # spare tie output) has no wire to extract and times nothing.
    set section ""
    set loaded {}
    set dangling 0
    set partial_drivers {}
    foreach line [split $annotation "\n"] {
        if {[regexp {^Found \d+ unannotated} $line]} {
            set section none
        } elseif {[regexp {^Found \d+ partially} $line]} {
            set section partial
        } elseif {[regexp {^ (\S.*)$} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                fail "unannotated driver $name not found in the netlist"
            }
            if {$section eq "partial"} {
                lappend partial_drivers $name
                continue
            }
            set loads 0
            set iterator [$pin connected_pin_iterator]
            while {[$iterator has_next]} {
                set other [$iterator next]
                if {$other ne $pin && [$other is_load]} {
                    incr loads
                }
            }
            $iterator finish
            if {$loads} {
                lappend loaded $name
            } else {
                incr dangling
            }
        }
    }
    if {[llength $loaded] + $dangling != $unannotated || [llength $partial_drivers] != $partial} {
        fail "report_parasitic_annotation lists not understood"
    }
    puts "-- $label: parasitics of the top and [llength $slices] slice copies, [llength $loaded] loaded drivers unannotated,\
        $partial partially annotated, $dangling drivers without loads"
    if {[llength $loaded]} {
        puts "-- $label: unannotated, such as [lrange $loaded 0 9]"
        lappend problems "[llength $loaded] loaded nets without parasitics"
    }
    if {$partial} {
        puts "-- $label: partially annotated, such as [lrange $partial_drivers 0 9]"
        lappend problems "$partial nets partially annotated"
    }
} else {
    puts "-- $label: no parasitics read (trial)"
    lappend problems "no parasitics read"
}

# Constrain the mode from the files that the sign-off configuration reads in it, with the tree
# built, so that the port budgets count from the mean arrival. A trial on placed databases may
# keep the clocks ideal, since they have no tree yet.
if {$::env(PHYS_FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
foreach file $sdc_files {
    read_sdc $file
}
if {$::env(PHYS_FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
} else {
    lappend problems "ideal clocks"
}
set names {}
foreach file $sdc_files {
    lappend names [file tail $file]
}
puts "-- $label: [llength [all_clocks]] clocks, $::env(PHYS_FLAT_CLOCKS), from [join $names {, }]"

# Measure setup and hold
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no constrained path (worst slack $value)"
    }
}

# Name the worst path of each kind
proc worst_path {min_max} {
    set end [lindex [find_timing_paths -path_delay $min_max -group_path_count 1 -sort_by_slack] 0]
    set start [[[$end path] start_path] pin]
    return "[get_full_name $start] to [get_full_name [$end pin]]"
}
puts "-- $label: worst setup path [worst_path max]"
puts "-- $label: worst hold path [worst_path min]"

# Write the worst paths
set report $::env(FLAT_REPORT)
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pin fanout} -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# Write the slice boundary slacks for the timing-model check
if {[info exists ::env(FLAT_BOUNDARY)] && $::env(FLAT_BOUNDARY) ne ""} {
    source [file join [file dirname [info script]] boundary_slack.tcl]
    write_boundary_slacks $::env(FLAT_BOUNDARY)
}

if {$setup_wns < 0 || $hold_wns < 0} {
    lappend problems "negative slack"
}
set summary [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup_wns $setup_tns $hold_wns $hold_tns]
if {[llength $problems]} {
    puts "FLAT SESSION $label FAIL: $summary ([join $problems {, }])"
    exit 1
}
puts "FLAT SESSION $label PASS: $summary"
