# Standard-cell utilization of both levels
#
# Utilization is the logic cell area over the row area that can take it. The cells are
# every standard cell except taps (CORE WELLTAP), fill and decap (CORE SPACER), since the
# floorplans were sized from the cell area of synthesis alone. The row area is the area of
# the database's rows less any part of a row under a macro or a slice with its halo, or
# under a hard placement blockage (the slice notch, the monitor keep-out). The flow already
# cuts its rows there, so that part is reported and is normally zero. At the top the figure
# is taken over the rows inside the top logic region's fence, and the cells are the region's
# group before placement and the cells whose centre lies in the fence after it.

set failures {}
set tolerance $::env(PHYS_UTILIZATION_TOLERANCE)

# Read one database into a database object of its own
proc open_block {file} {
    if {![file readable $file]} {
        error "missing database $file"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}}
}

proc cell_area {insts} {
    set area 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# Collect what no cell may use: macros and slices with their halo, hard placement blockages
proc exclusions {block halo_x halo_y} {
    set dbu [$block getDbUnitsPerMicron]
    set dx [expr {round($halo_x * $dbu)}]
    set dy [expr {round($halo_y * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# Area of a rectangle covered by a set of boxes, strip by strip
proc covered {x0 y0 x1 y1 boxes} {
    set edges [list $y0 $y1]
    set inside {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} continue
        lappend inside [list [expr {max($bx0, $x0)}] [expr {max($by0, $y0)}] [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}]]
        lappend edges [expr {max($by0, $y0)}] [expr {min($by1, $y1)}]
    }
    if {![llength $inside]} {
        return 0.0
    }
    set edges [lsort -integer -unique $edges]
    set area 0.0
    foreach low [lrange $edges 0 end-1] high [lrange $edges 1 end] {
        set spans {}
        foreach box $inside {
            lassign $box bx0 by0 bx1 by1
            if {$by0 <= $low && $by1 >= $high} {
                lappend spans [list $bx0 $bx1]
            }
        }
        set reach $x0
        set length 0
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span sx0 sx1
            set sx0 [expr {max($sx0, $reach)}]
            if {$sx1 > $sx0} {
                incr length [expr {$sx1 - $sx0}]
                set reach $sx1
            }
        }
        set area [expr {$area + double($length) * ($high - $low)}]
    }
    return $area
}

# Row area within a window, less the excluded part
proc row_area {block boxes window} {
    lassign $window wx0 wy0 wx1 wy1
    set gross 0.0
    set lost 0.0
    set spans {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
    dict for {y list} $spans {
        set reach ""
        foreach span [lsort -integer -index 0 $list] {
            if {$reach ne "" && [lindex $span 0] < $reach} {
                error "rows overlap at y = [expr {$y / double([$block getDbUnitsPerMicron])}] um"
            }
            set reach [expr {$reach eq "" ? [lindex $span 1] : max($reach, [lindex $span 1])}]
        }
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        set x0 [expr {max([$box xMin], $wx0)}]
        set y0 [expr {max([$box yMin], $wy0)}]
        set x1 [expr {min([$box xMax], $wx1)}]
        set y1 [expr {min([$box yMax], $wy1)}]
        if {$x1 <= $x0 || $y1 <= $y0} continue
        set gross [expr {$gross + double($x1 - $x0) * ($y1 - $y0)}]
        set lost [expr {$lost + [covered $x0 $y0 $x1 $y1 $boxes]}]
    }
    return [list $gross $lost]
}

proc um2 {block area} {
    return [expr {$area / double([$block getDbUnitsPerMicron]) ** 2}]
}

# Report one level of one stage, and compare a floorplan with its target
proc measure {level stage file} {
    global failures tolerance
    set block [open_block $file]
    set name [$block getName]
    if {$name ne "dcr_$level"} {
        error "$file holds $name, not dcr_$level"
    }
    set die [$block getDieArea]
    set all [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set logic {}
    foreach inst [$block getInsts] {
        if {[logic_cell $inst]} {
            lappend logic $inst
        }
    }
    if {$level eq "slice"} {
        lassign $::env(PHYS_SLICE_HALO) halo_x halo_y
        set target $::env(PHYS_SLICE_UTILIZATION)
        set window $all
        set cells $logic
        set scope "core"
    } else {
        lassign $::env(PHYS_TOP_HALO) halo_x halo_y
        set target $::env(PHYS_TOP_UTILIZATION)
        # Take the top logic region, beside the link stage regions
        set region [$block findRegion top_logic]
        if {$region eq "NULL" || [llength [$region getBoundaries]] != 1} {
            error "$file has no top logic region of one box"
        }
        set regions [list $region]
        set fence [lindex [[lindex $regions 0] getBoundaries] 0]
        set window [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
        set cells {}
        if {$stage eq "floorplan"} {
            foreach inst [[lindex [[lindex $regions 0] getGroups] 0] getInsts] {
                if {[logic_cell $inst]} {
                    lappend cells $inst
                }
            }
        } else {
            foreach inst $logic {
                if {![$inst isPlaced]} continue
                set box [$inst getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]} {
                    lappend cells $inst
                }
            }
        }
        set scope "logic region"
    }
    set boxes [exclusions $block $halo_x $halo_y]
    lassign [row_area $block $boxes $window] gross lost
    set rows [expr {$gross - $lost}]
    if {$rows <= 0} {
        error "$file has no row area in its $scope"
    }
    set area [cell_area $cells]
    set utilization [expr {100.0 * $area / $rows}]
    puts [format "-- %-5s %-9s %6d cells %8.1f um2 over %8.1f um2 of rows in the %s (%.1f um2 under macros, halos and blockages left out): %.2f%%" \
        $level $stage [llength $cells] [um2 $block $area] [um2 $block $rows] $scope [um2 $block $lost] $utilization]
    if {$level eq "top"} {
        lassign [row_area $block $boxes $all] top_gross top_lost
        puts [format "-- %-5s %-9s %6d cells %8.1f um2 over %8.1f um2 of rows in the whole core: %.2f%%" \
            $level $stage [llength $logic] [um2 $block [cell_area $logic]] [um2 $block [expr {$top_gross - $top_lost}]] \
            [expr {100.0 * [cell_area $logic] / ($top_gross - $top_lost)}]]
    }
    if {$stage eq "floorplan"} {
        set off [expr {$utilization - $target}]
        if {abs($off) > $tolerance} {
            lappend failures [format "%s floorplan at %.2f%%, %+.2f points from %s%%" $level $utilization $off $target]
        } else {
            puts [format "-- %s floorplan within %s points of %s%%" $level $tolerance $target]
        }
    }
}

# Measure the floorplans against their targets, then the final databases
foreach {level stage file} [list slice floorplan $::env(PHYS_SLICE_FLOORPLAN) top floorplan $::env(PHYS_TOP_FLOORPLAN) \
        slice final $::env(PHYS_SLICE_DB) top final $::env(PHYS_TOP_DB)] {
    if {[catch {measure $level $stage $file} message]} {
        lappend failures "$level $stage: $message"
        puts "-- $level $stage: $message"
    }
}

if {[llength $failures]} {
    puts "UTILIZATION FAIL: [join $failures {; }]"
    exit 1
}
puts "UTILIZATION PASS: both floorplans within $tolerance points of their targets"
