# Placement checks

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failures {}
set report [open $::env(SLICE_REPORT) w]
proc note {line} {
    puts $::report $line
    puts $line
}

# Read the constraints, holding on to their warnings
utl::teeStringBegin
read_sdc $::env(SLICE_SDC)
set sdc_log [utl::teeStringEnd]
set sdc_warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR) STA-\d+.*$} $sdc_log]
note "constraints: [llength $sdc_warnings] warnings"
foreach line $sdc_warnings {
    note "  $line"
}
if {[llength $sdc_warnings]} {
    lappend failures "constraints warn"
}

# Check that every endpoint is constrained
utl::teeStringBegin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]
set setup_log [utl::teeStringEnd]
note "check_setup: [expr {$clean ? "clean" : "problems"}]"
if {!$clean} {
    foreach line [split [string trim $setup_log] "\n"] {
        note "  $line"
    }
    lappend failures "check_setup"
}

# Report timing
estimate_parasitics -placement
set setup_wns [sta::worst_slack -max -corner slow]
set setup_tns [sta::total_negative_slack -max -corner slow]
set hold_wns [sta::worst_slack -min -corner fast]
set hold_tns [sta::total_negative_slack -min -corner fast]
note [format "setup at SS: WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
note [format "hold at FF: WNS %.1f ps, TNS %.1f ps (ideal clocks, hold not yet repaired)" $hold_wns $hold_tns]

# List the worst setup paths with their logic depth
note "worst setup paths at SS (slack, delay, levels, start, end):"
foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 12 -endpoint_path_count 1 -sort_by_slack] {
    set instances {}
    set points [get_property $path_end points]
    foreach point $points {
        set pin [get_property $point pin]
        if {![sta::Pin_is_top_level_port $pin]} {
            lappend instances [get_full_name [sta::Pin_instance $pin]]
        }
    }
    set levels [expr {max(0, [llength [lsort -unique $instances]] - 2)}]
    set start [get_full_name [get_property $path_end startpoint]]
    set end [get_full_name [get_property $path_end endpoint]]
    note [format "  %7.1f %7.1f %3d  %s -> %s" [get_property $path_end slack] \
        [get_property [lindex $points end] arrival] $levels $start $end]
}

# Check legality
if {[catch {check_placement -verbose} message]} {
    note "check_placement: $message"
    lappend failures "placement"
} else {
    note "check_placement: clean"
}

# Check the macros: placed, inside the die, on the grid, apart
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set inst
}]
set macro_faults 0
foreach inst $macros {
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    set inside [expr {[$box xMin] >= [$die xMin] && [$box yMin] >= [$die yMin] && [$box xMax] <= [$die xMax] && [$box yMax] <= [$die yMax]}]
    if {![$inst isPlaced] || !$inside || $x % $grid || $y % $grid} {
        note "macro [$inst getName]: not placed legally"
        incr macro_faults
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            note "macro [$inst getName]: overlaps [$other getName]"
            incr macro_faults
        }
    }
}
note "macros: [llength $macros], $macro_faults faults"
if {$macro_faults} {
    lappend failures "macros"
}

# Check that every supply pin is connected and the grid holds together
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
note "supply pins without a net: $loose"
if {$loose} {
    lappend failures "supply pins"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        note "check_power_grid $net: $message"
        lappend failures "grid $net"
    } else {
        note "check_power_grid $net: clean"
    }
}

# Check that every cell lies within 30 um of a tap in its row
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set far_cells 0
set reach [expr {30 * $micron}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL_NAME)} continue
    lassign [$inst getLocation] x y
    set near 0
    if {[dict exists $taps $y]} {
        foreach tap_x [dict get $taps $y] {
            if {abs($tap_x - $x) <= $reach} {
                set near 1
                break
            }
        }
    }
    if {!$near} {
        incr far_cells
    }
}
note "cells beyond 30 um of a tap: $far_cells"
if {$far_cells} {
    lappend failures "taps"
}

# Report utilization over the rows
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [[$row getBBox] area]}]
}
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $::env(TAP_CELL_NAME)} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
note [format "cells: %d, %.1f um2 over %.1f um2 of rows, utilization %.2f%%" $cells \
    [expr {$cell_area / $micron / $micron}] [expr {$row_area / $micron / $micron}] [expr {100 * $cell_area / $row_area}]]
note [format "SLVT: %d cells, %.1f%% (limit 25%%)" $slvt [expr {100.0 * $slvt / $cells}]]

close $report
if {[llength $failures]} {
    error "placement checks failed: [join $failures {, }]"
}
puts "-- placement checks passed"
