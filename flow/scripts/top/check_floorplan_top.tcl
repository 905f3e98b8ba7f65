# Top floorplan targets

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set failures 0

proc verdict {ok text} {
    global failures
    if {$ok} {
        puts "-- pass: $text"
    } else {
        puts "-- FAIL: $text"
        incr failures
    }
}

proc overlaps {box x0 y0 x1 y1} {
    expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

# Check the outline
set ratio [expr {$die_width / $die_height}]
verdict [expr {abs($ratio - $aspect_ratio) < 0.01}] [format "outline %.3f x %.3f um is %.3f:1" $die_width $die_height $ratio]

# Check slice orientations and rows
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcr_slice"} {
        regexp {u_slice_([0-7])$} [$inst getName] -> index
        dict set slices $index $inst
    }
}
verdict [expr {[dict size $slices] == 8}] "[dict size $slices] slices placed"
set north_y [ord::dbu_to_microns [[[dict get $slices 0] getBBox] yMin]]
set south_top [ord::dbu_to_microns [[[dict get $slices 4] getBBox] yMax]]
dict for {index inst} $slices {
    set column [expr {$index % 4}]
    if {$index < 4} {
        set expected [lindex {R0 MY} [expr {$column % 2}]]
        set in_row [expr {[ord::dbu_to_microns [[$inst getBBox] yMin]] == $north_y}]
    } else {
        set expected [lindex {MX R180} [expr {$column % 2}]]
        set in_row [expr {[ord::dbu_to_microns [[$inst getBBox] yMax]] == $south_top}]
    }
    set status [$inst getPlacementStatus]
    verdict [expr {[$inst getOrient] eq $expected && $in_row && $status in {FIRM LOCKED}}] \
        "[$inst getName] is $expected in its row, [$inst getOrient] $status"
}

# Check the channels between slices in each row
foreach row {{0 1 2 3} {4 5 6 7}} {
    set previous ""
    foreach index $row {
        set box [[dict get $slices $index] getBBox]
        if {$previous ne ""} {
            set gap [ord::dbu_to_microns [expr {[$box xMin] - [$previous xMax]}]]
            verdict [expr {$gap >= $channel_width - 0.1 && $gap <= $channel_limit}] \
                [format "channel west of u_slice_%d is %.3f um, within %.0f to %.0f" $index $gap $channel_width $channel_limit]
        }
        set previous $box
    }
}

set north_channel [expr {$die_height - $north_y - [ord::dbu_to_microns [[[dict get $slices 0] getMaster] getHeight]]}]
set south_channel [ord::dbu_to_microns [[[dict get $slices 4] getBBox] yMin]]
verdict [expr {$north_channel >= $edge_channel - 0.1 && $south_channel >= $edge_channel - 0.1}] \
    [format "edge channels %.3f um north and %.3f um south, at least %.0f" $north_channel $south_channel $edge_channel]

# Find the keep-out
set keepout ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {abs([ord::dbu_to_microns [$box getDX]] - $keepout_size) < 0.01 && abs([ord::dbu_to_microns [$box getDY]] - $keepout_size) < 0.01} {
        set keepout $box
    }
}
verdict [expr {$keepout ne ""}] [format "keep-out placement blockage of %.0f x %.0f um" $keepout_size $keepout_size]
if {$keepout eq ""} {
    puts "-- top floorplan: $failures failed"
    error "top floorplan targets missed"
}
set x0 [$keepout xMin]
set y0 [$keepout yMin]
set x1 [$keepout xMax]
set y1 [$keepout yMax]
set center_x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
set center_y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
verdict [expr {abs($center_x - $die_width / 4.0) <= 0.5 && abs($center_y - $die_height * 2.0 / 3.0) <= 0.5}] \
    [format "keep-out centre (%.3f, %.3f) um, a quarter in and a third down within 0.5 um" $center_x $center_y]

# Check the keep-out's routing obstructions
set blocked {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
        lappend blocked [[$box getTechLayer] getName]
    }
}
set missing {}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    if {$name ni $blocked} {
        lappend missing $name
    }
}
verdict [expr {![llength $missing]}] "keep-out blocks routing on M1 to M7[expr {[llength $missing] ? " (missing [join $missing { }])" : ""}]"

# Check that no cell and no slice body enters the keep-out. A slice may reach into it only
# with its notch, which is free of cells and of metal below M8.
set intruders {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {![overlaps $box $x0 $y0 $x1 $y1]} {
        continue
    }
    if {[[$inst getMaster] getName] ne "dcr_slice"} {
        lappend intruders [$inst getName]
        continue
    }
    set notch_x0 [expr {[$box xMax] - [ord::microns_to_dbu $notch_depth]}]
    set notch_x1 [$box xMax]
    if {[$inst getOrient] in {MY R180}} {
        set notch_x0 [$box xMin]
        set notch_x1 [expr {[$box xMin] + [ord::microns_to_dbu $notch_depth]}]
    }
    set notch_y0 [expr {[$box yMin] + [ord::microns_to_dbu $notch_bottom]}]
    set notch_y1 [expr {$notch_y0 + [ord::microns_to_dbu $notch_height]}]
    set inside_x0 [expr {max($x0, [$box xMin])}]
    set inside_x1 [expr {min($x1, [$box xMax])}]
    set inside_y0 [expr {max($y0, [$box yMin])}]
    set inside_y1 [expr {min($y1, [$box yMax])}]
    if {$inside_x0 < $notch_x0 || $inside_x1 > $notch_x1 || $inside_y0 < $notch_y0 || $inside_y1 > $notch_y1} {
        lappend intruders [$inst getName]
    }
}
verdict [expr {![llength $intruders]}] "no cell or slice body in the keep-out[expr {[llength $intruders] ? " ([llength $intruders], such as [lrange $intruders 0 4])" : ""}]"

# Check that no top metal below M8 enters the keep-out
set shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia]} {
                set via [$wire getTechVia]
                set layer [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$wire getBlockVia] getBottomLayer]}]
            }
            if {[$layer getRoutingLevel] < 8 && [overlaps $wire $x0 $y0 $x1 $y1]} {
                incr shapes
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set box [$wire getBBox]
        if {$box ne "NULL" && [overlaps $box $x0 $y0 $x1 $y1]} {
            incr shapes
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] < 8 && [overlaps $box $x0 $y0 $x1 $y1]} {
                incr shapes
            }
        }
    }
}
verdict [expr {$shapes == 0}] "no top metal below M8 in the keep-out ($shapes shapes)"

# Check pin sides and layers
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    switch -regexp $name {
        {^pxi_} { set side west }
        {^pxo_} { set side east }
        {^(mot_|ahb_h|core_clk|ahb_clk|core_rst_n|ahb_rst_n)} { set side north }
        {^(scan_|test_mode)} { set side south }
        default { set side none }
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq ""} {
        lappend wrong "$name (unplaced)"
        continue
    }
    set box [$bpin getBBox]
    set layer [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
    dict incr layers $layer
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set edge [lindex [lsort -real -index 1 [list [list west $x] [list east [expr {$die_width - $x}]] \
        [list south $y] [list north [expr {$die_height - $y}]]]] 0 0]
    if {$edge ne $side || $layer ni {M4 M5 M6 M7}} {
        lappend wrong "$name ($edge $layer)"
    }
    if {$name in {core_clk ahb_clk core_rst_n ahb_rst_n} && abs($x - $die_width / 2.0) > 10.0} {
        lappend wrong "$name (off the north centre)"
    }
}
verdict [expr {![llength $wrong]}] "pins on their edges, on M4 to M7 ($layers)[expr {[llength $wrong] ? ", wrong: [lrange $wrong 0 4]" : ""}]"

# Check routing and supply layers
set high_signal 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} {
            incr high_signal
        }
    }
}
verdict [expr {$high_signal == 0}] "no signal wire above M7 ($high_signal)"
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set top 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                set top [expr {max($top, [[$wire getTechLayer] getRoutingLevel])}]
            }
        }
    }
    verdict [expr {$top == 9}] "$name mesh reaches M9 and no higher (top layer M$top)"
}

# Check the top logic region at 56% of the rows it holds
set region [$block findRegion top_logic]
set fence [lindex [$region getBoundaries] 0]
set fence_area [row_area $block [ord::dbu_to_microns [$fence xMin]] [ord::dbu_to_microns [$fence yMin]] \
    [ord::dbu_to_microns [$fence xMax]] [ord::dbu_to_microns [$fence yMax]]]
set logic 0.0
set placed 1
set outside 0
foreach inst [[lindex [$region getGroups] 0] getInsts] {
    set master [$inst getMaster]
    set logic [expr {$logic + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {![$inst isPlaced]} {
        set placed 0
    } elseif {![overlaps [$inst getBBox] [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]} {
        incr outside
    }
}
set utilization [expr {100.0 * $logic / $fence_area}]
if {$placed} {
    verdict [expr {$utilization <= $region_limit * 100.0 && $outside == 0}] \
        [format "placed top logic fills %.1f%% of its region (sized at %.0f%%, at most %.0f%% after repair), %d cells outside" \
            $utilization [expr {$region_utilization * 100}] [expr {$region_limit * 100}] $outside]
} else {
    verdict [expr {abs($utilization - $region_utilization * 100.0) <= 1.0}] \
        [format "top logic fills %.1f%% of its region, sized at %.0f%%" $utilization [expr {$region_utilization * 100}]]
}
set band_ok [expr {[$fence yMin] >= [[[dict get $slices 4] getBBox] yMax] && [$fence yMax] <= [[[dict get $slices 0] getBBox] yMin]}]
set middle [ord::dbu_to_microns [expr {([$fence xMin] + [$fence xMax]) / 2}]]
verdict [expr {$band_ok && abs($middle - $die_width / 2.0) < 1.0}] [format "region lies in the band, centred at x = %.3f um" $middle]

puts "-- top floorplan: $failures failed"
if {$failures} {
    error "top floorplan targets missed"
}
