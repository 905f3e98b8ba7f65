# Top placement checks

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set report [open $::env(TOP_REPORT) w]
set failures 0

proc verdict {ok text} {
    global failures report
    set line [expr {$ok ? "pass: $text" : "FAIL: $text"}]
    puts "-- $line"
    puts $report $line
    if {!$ok} {
        incr failures
    }
}

# Read the constraints and keep what the timer says about them
utl::redirectStringBegin
read_sdc $::env(TOP_SDC)
set messages [utl::redirectStringEnd]
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages]
verdict [expr {$unmatched == 0}] "every constraint matches an object ($unmatched unmatched)"
estimate_parasitics -placement

# Check endpoints
utl::redirectStringBegin
check_setup -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set setup_report [string trim [utl::redirectStringEnd]]
verdict [expr {$setup_report eq ""}] "no unconstrained endpoint, unclocked register or loop"
if {$setup_report ne ""} {
    puts $report $setup_report
}

# Check the slices against the die, the manufacturing grid and each other
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices $inst
    }
}
set bad {}
foreach inst $slices {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] \
            || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] \
            || [$box xMin] % $grid || [$box yMin] % $grid} {
        lappend bad [$inst getName]
    }
    foreach other $slices {
        if {$other eq $inst} {
            continue
        }
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$box xMax] > [$o xMin] && [$box yMin] < [$o yMax] && [$box yMax] > [$o yMin]} {
            lappend bad "[$inst getName] on [$other getName]"
        }
    }
}
verdict [expr {[llength $slices] == 8 && ![llength $bad]}] "[llength $slices] slices inside the die, on grid, apart[expr {[llength $bad] ? " ([join $bad {, }])" : ""}]"

# Check the standard cells
utl::redirectStringBegin
set illegal [catch {check_placement} message]
utl::redirectStringEnd
verdict [expr {!$illegal}] "standard cells legally placed"

# Check every supply pin and the grid
set floating {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict [expr {![llength $floating]}] "every supply pin on its net[expr {[llength $floating] ? " ([llength $floating] not, such as [lrange $floating 0 4])" : ""}]"
foreach net {VDD VSS} {
    utl::redirectStringBegin
    set broken [catch {check_power_grid -net $net} message]
    utl::redirectStringEnd
    verdict [expr {!$broken}] "$net grid connected[expr {$broken ? " ($message)" : ""}]"
}

# Report timing at both corners
foreach corner {slow fast} {
    set line [format "%s corner, ideal clocks: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    puts "-- $line"
    puts $report $line
}
close $report

puts "-- top placement checks: $failures failed"
if {$failures} {
    error "top placement checks failed"
}
