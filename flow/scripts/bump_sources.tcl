# Bump feed points of the top

set pitch 25.0
set edge_margin 10.0
set pad 16.0
set point_step 2.0

read_db $::env(POWER_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Lay the bump lattice on the die
# VDD and VSS share one 25 um lattice, centred on the die with every pad at least 2 um
# inside the edge. power_grid.tcl places the M9 columns and M8 rows on the same lattice.
set columns [expr {int(($die_width - 2 * $edge_margin) / $pitch) + 1}]
set rows [expr {int(($die_height - 2 * $edge_margin) / $pitch) + 1}]
set first_x [expr {[ord::dbu_to_microns [$die xMin]] + ($die_width - ($columns - 1) * $pitch) / 2.0}]
set first_y [expr {[ord::dbu_to_microns [$die yMin]] + ($die_height - ($rows - 1) * $pitch) / 2.0}]
puts [format "-- die %.3f x %.3f um, lattice %d x %d at %.1f um from (%.3f, %.3f)" \
    $die_width $die_height $columns $rows $pitch $first_x $first_y]

# Collect the supply straps on M8 and M9
set supplies {}
set straps [dict create M8 {} M9 {}]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    lappend supplies [$net getName]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {![dict exists $straps $layer]} {
                continue
            }
            dict lappend straps $layer [list [$net getName] \
                [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        }
    }
}
set supplies [lsort $supplies]
puts "-- supply nets: $supplies, [llength [dict get $straps M9]] M9 and [llength [dict get $straps M8]] M8 straps"

proc fail {message} {
    puts "POWER SOURCES FAIL: $message"
    exit 1
}

# Find the straps that lie wholly under a pad centred at the given coordinate
proc straps_under {candidates axis centre half_pad} {
    set found {}
    foreach strap $candidates {
        lassign $strap net x0 y0 x1 y1
        if {$axis eq "x"} {
            lassign [list $x0 $x1] low high
        } else {
            lassign [list $y0 $y1] low high
        }
        if {$low >= $centre - $half_pad && $high <= $centre + $half_pad} {
            lappend found $strap
        }
    }
    return $found
}

# Give each lattice column the net of the vertical M9 straps under it
set half_pad [expr {$pad / 2.0}]
set vertical {}
foreach strap [dict get $straps M9] {
    lassign $strap net x0 y0 x1 y1
    if {$y1 - $y0 > $x1 - $x0} {
        lappend vertical $strap
    }
}
set column_net {}
set column_straps {}
for {set i 0} {$i < $columns} {incr i} {
    set x [expr {$first_x + $i * $pitch}]
    set found [straps_under $vertical x $x $half_pad]
    set nets [lsort -unique [lmap strap $found {lindex $strap 0}]]
    if {[llength $nets] != 1} {
        fail [format "M9 straps of %d nets under the pad column at x = %.3f um, one expected" [llength $nets] $x]
    }
    lappend column_net [lindex $nets 0]
    lappend column_straps $found
}

# Give each lattice row the net of the horizontal M8 straps under it
set horizontal {}
foreach strap [dict get $straps M8] {
    lassign $strap net x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
        lappend horizontal $strap
    }
}
set row_net {}
for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$first_y + $j * $pitch}]
    set nets [lsort -unique [lmap strap [straps_under $horizontal y $y $half_pad] {lindex $strap 0}]]
    if {[llength $nets] != 1} {
        fail [format "M8 straps of %d nets under the pad row at y = %.3f um, one expected" [llength $nets] $y]
    }
    lappend row_net [lindex $nets 0]
}

# Check that the nets alternate, so that each net has a 50 um square grid offset from the
# other by half a pitch
foreach {kind names} [list column $column_net row $row_net] {
    for {set k 1} {$k < [llength $names]} {incr k} {
        if {[lindex $names $k] eq [lindex $names [expr {$k - 1}]]} {
            fail "$kind $k carries [lindex $names $k] like its neighbour, the nets must alternate"
        }
    }
}

# Place the feed points along the M9 strap under each pad
# The pad shorts the strap beneath it, so the points run the pad's whole length on the
# strap's centre line rather than standing at one point a bump.
set points [dict create]
set bumps [dict create]
foreach net $supplies {
    dict set points $net {}
    dict set bumps $net 0
}
for {set i 0} {$i < $columns} {incr i} {
    set net [lindex $column_net $i]
    for {set j 0} {$j < $rows} {incr j} {
        if {[lindex $row_net $j] ne $net} {
            continue
        }
        set y [expr {$first_y + $j * $pitch}]
        set strap {}
        foreach piece [lindex $column_straps $i] {
            if {[lindex $piece 2] <= $y - $half_pad && [lindex $piece 4] >= $y + $half_pad} {
                set strap $piece
            }
        }
        if {$strap eq ""} {
            fail [format "no M9 strap of %s runs the length of the pad at (%.3f, %.3f)" \
                $net [expr {$first_x + $i * $pitch}] $y]
        }
        set x [expr {([lindex $strap 1] + [lindex $strap 3]) / 2.0}]
        set line {}
        for {set step 0} {$step * $point_step <= $pad + 1e-6} {incr step} {
            lappend line [format {["M9", %.3f, %.3f]} $x [expr {$y - $half_pad + $step * $point_step}]]
        }
        dict lappend points $net [join $line ", "]
        dict incr bumps $net
    }
}

# Write the power table
set file [open $::env(POWER_SOURCES) w]
puts $file "# Bump feed points of dcr_top, generated by flow/scripts/bump_sources.tcl (make power-sources)"
puts $file "# from the final database. Do not edit: regenerate it when the outline or the mesh changes."
puts $file [format "# Die %.3f x %.3f um, bumps on a %.1f um lattice from (%.3f, %.3f), %.0f um pads, %d points a pad" \
    $die_width $die_height $pitch $first_x $first_y $pad [expr {int($pad / $point_step) + 1}]]
puts $file ""
puts $file "\[power\]"
foreach net $supplies {
    if {[dict get $bumps $net] == 0} {
        close $file
        fail "no bump lands on a strap of $net"
    }
    puts $file "sources.$net = \["
    puts $file "    [join [dict get $points $net] ",\n    "],"
    puts $file "\]"
    puts [format "-- %s: %d bumps" $net [dict get $bumps $net]]
}
close $file
puts "-- wrote $::env(POWER_SOURCES)"
