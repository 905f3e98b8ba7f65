# Slice floorplan check

set failures 0
proc verdict {ok item detail} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

# Read the flow settings
set settings {}
set file [open $::env(SLICE_SETTINGS)]
foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $file
proc setting {name} {
    if {![dict exists $::settings $name]} {
        error "setting $name is missing from $::env(SLICE_SETTINGS)"
    }
    return [dict get $::settings $name]
}
puts "settings: $::env(SLICE_SETTINGS)"
puts "database: $::env(SLICE_INPUT)"

# Check the routing layers and the supply pin layer
set slice_layers {M1 M2 M3 M4 M5 M6}
set low [lsearch $slice_layers [setting MIN_ROUTING_LAYER]]
set high [lsearch $slice_layers [setting MAX_ROUTING_LAYER]]
verdict [expr {$low >= 0 && $high == 5}] "routing layers" "[setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], allowed M1 to M6 with M6 on top"
verdict [expr {[lsearch $slice_layers [setting MIN_CLK_ROUTING_LAYER]] >= $low}] "clock layers" "[setting MIN_CLK_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER]"
verdict [expr {[setting PDN_PIN_LAYER] eq "M6"}] "supply pin layer" [setting PDN_PIN_LAYER]
verdict [expr {[setting IO_PLACER_V] in {M5 M6} && [setting IO_PLACER_H] in {M5 M6}}] "signal pin layers" "[setting IO_PLACER_V] and [setting IO_PLACER_H]"
verdict [expr {[setting CORE_UTILIZATION] == 54}] "utilization setting" "[setting CORE_UTILIZATION]%"

# Read the database
read_db $::env(SLICE_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
proc um {value} {
    return [format %.3f [expr {double($value) / $::micron}]]
}
puts "die: [um $width] x [um $height] um"

# Classify the cells
set macros {}
set cell_area 0.0
set placed_stage 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            set placed_stage 1
        }
    }
}

# Check utilization over the rows
set row_area 0.0
foreach row [$block getRows] {
    set row_area [expr {$row_area + [[$row getBBox] area]}]
}
set utilization [expr {100 * $cell_area / $row_area}]
if {$placed_stage} {
    # Repair buffers and resized cells add to the floorplan's cells. Allow the quarter
    # growth seen from a scan netlist to routing, and no more.
    set ceiling [expr {[setting CORE_UTILIZATION] * 1.25}]
    verdict [expr {$utilization <= $ceiling}] "utilization" [format "%.2f%% of the rows after placement, at most %.1f%%" $utilization $ceiling]
} else {
    verdict [expr {abs($utilization - [setting CORE_UTILIZATION]) <= 0.5}] "utilization" \
        [format "%.2f%% of the rows, target %s%% within 0.5" $utilization [setting CORE_UTILIZATION]]
}

# Check the macros: count, orientation, overlap
set banks 0
set tables 0
foreach inst $macros {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 { incr banks }
        fakeregfile_128x64 { incr tables }
    }
    set orient [$inst getOrient]
    verdict [expr {$orient in {R0 MY} && [$inst isPlaced]}] "macro orientation" "[$inst getName] $orient"
}
verdict [expr {$banks == 9 && $tables == 1}] "macro count" "$banks banks, $tables table"
set overlaps 0
foreach inst $macros {
    set box [$inst getBBox]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] \
                && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            incr overlaps
        }
    }
}
verdict [expr {$overlaps == 0}] "macro overlap" "[expr {$overlaps / 2}] overlapping pairs"

# Check the macro rows: five banks on the far edge, four on the band edge west of the notch
set notch_x [expr {$width - round([setting NOTCH_DEPTH] * $micron)}]
set notch_centre [expr {$height / 3 + round([setting NOTCH_CENTRE_SHIFT] * $micron)}]
set notch_y0 [expr {$notch_centre - round([setting NOTCH_HEIGHT] * $micron / 2)}]
set notch_y1 [expr {$notch_centre + round([setting NOTCH_HEIGHT] * $micron / 2)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set far 0
set band 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    if {$height - [$box yMax] < $row_height} {
        incr far
    } elseif {[$box yMin] == 0 && [$box xMax] <= $notch_x} {
        incr band
    }
}
verdict [expr {$far == 5 && $band == 4}] "macro rows" "$far banks on the far edge, $band on the band edge"

# Check the notch: blocked for placement and for M1 to M6, free of cells, rows and wires
set blocked 0
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= $notch_x && [$box xMax] >= $width && [$box yMin] <= $notch_y0 && [$box yMax] >= $notch_y1} {
        set blocked 1
    }
}
verdict $blocked "notch placement" "blockage over x [um $notch_x]..[um $width] y [um $notch_y0]..[um $notch_y1]"
set obstructed {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $notch_x && [$box xMax] >= $width && [$box yMin] <= $notch_y0 && [$box yMax] >= $notch_y1} {
        lappend obstructed [[$box getTechLayer] getName]
    }
}
verdict [expr {[llength [lsort -unique $obstructed]] == 6}] "notch routing" "obstructed on [lsort -unique $obstructed]"
proc in_notch {box} {
    expr {[$box xMax] > $::notch_x && [$box xMin] < $::width && [$box yMax] > $::notch_y0 && [$box yMin] < $::notch_y1}
}
set intruders 0
foreach inst [$block getInsts] {
    if {[in_notch [$inst getBBox]]} {
        incr intruders
    }
}
foreach row [$block getRows] {
    if {[in_notch [$row getBBox]]} {
        incr intruders
    }
}
verdict [expr {$intruders == 0}] "notch cells" "$intruders cells or rows inside"
set metal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] in $slice_layers && [in_notch $shape]} {
                incr metal
            }
        }
    }
}
verdict [expr {$metal == 0}] "notch metal" "$metal supply shapes below M7 inside"

# Check the supply wiring stays on M1 to M6
set high_metal 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $slice_layers} {
                incr high_metal
            }
        }
    }
}
verdict [expr {$high_metal == 0}] "supply layers" "$high_metal shapes above M6"

# Check the pin sides: pixel links on the far edge, inputs west and outputs east, the rest on the band edge
set misplaced {}
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$bterm getSigType] in {POWER GROUND}} {
                lappend supply_pins $layer
                continue
            }
            if {[string match pxi_* $name]} {
                set ok [expr {[$box yMax] == $height && $x < $width / 2}]
            } elseif {[string match pxo_* $name]} {
                set ok [expr {[$box yMax] == $height && $x > $width / 2}]
            } else {
                set ok [expr {[$box yMin] == 0}]
            }
            if {!$ok || $layer ni {M5 M6} || [$bpin getPlacementStatus] eq "NONE"} {
                lappend misplaced $name
            }
        }
    }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" "[llength $misplaced] misplaced [lrange $misplaced 0 7]"
verdict [expr {[llength $supply_pins] > 0 && [lsort -unique $supply_pins] eq "M6"}] "supply pins" "on [lsort -unique $supply_pins]"

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
