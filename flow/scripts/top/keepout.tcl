# Monitor keep-out

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set west [[$block findInst u_slice_0] getBBox]
set east [[$block findInst u_slice_1] getBBox]

# Centre the keep-out a quarter in, in the opening of the two notches and the channel between
# slices 0 and 1, and a third down, on the notches
set opening_x0 [expr {[ord::dbu_to_microns [$west xMax]] - $notch_depth}]
set opening_x1 [expr {[ord::dbu_to_microns [$east xMin]] + $notch_depth}]
set center_x [expr {round([ord::dbu_to_microns [$die dx]] / 4.0 / 0.054) * 0.054}]
set center_y [expr {[ord::dbu_to_microns [$west yMin]] + $notch_bottom + $notch_height / 2.0}]
set target_x [expr {[ord::dbu_to_microns [$die dx]] / 4.0}]
set target_y [expr {[ord::dbu_to_microns [$die dy]] * 2.0 / 3.0}]
set half [expr {$keepout_size / 2.0}]
puts [format "-- keep-out centre (%.3f, %.3f) um, a quarter in and a third down at (%.3f, %.3f), notch opening x %.3f to %.3f um" \
    $center_x $center_y $target_x $target_y $opening_x0 $opening_x1]
if {abs($center_x - $target_x) > 0.5 || abs($center_y - $target_y) > 0.5} {
    error "the keep-out is more than 0.5 um from where the monitor belongs"
}
if {$center_x - $half < $opening_x0 || $center_x + $half > $opening_x1} {
    error "the keep-out does not fit in the notches' opening"
}
set x0 [ord::microns_to_dbu [expr {$center_x - $half}]]
set y0 [ord::microns_to_dbu [expr {$center_y - $half}]]
set x1 [ord::microns_to_dbu [expr {$center_x + $half}]]
set y1 [ord::microns_to_dbu [expr {$center_y + $half}]]

# Block placement
set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]

# Block routing on every layer below M8
foreach name {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [$tech findLayer $name] $x0 $y0 $x1 $y1
}

# Cut the channel rows around it, two rows clear of it above and below. The straps stop
# short of the routing obstruction and would not reach the rails of the nearest rows.
set clearance [ord::microns_to_dbu 0.54]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 - $clearance || [$box yMin] >= $y1 + $clearance} {
        continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin_y [$box yMin]
    set orient [$row getOrient]
    set left_sites [expr {([$box xMin] < $x0) ? ($x0 - [$box xMin]) / $site_width : 0}]
    set right_start [expr {[$box xMin] + (($x1 - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {([$box xMax] > $right_start) ? ([$box xMax] - $right_start) / $site_width : 0}]
    set row_start [$box xMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $site $row_start $origin_y $orient HORIZONTAL $left_sites $site_width
    }
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $site $right_start $origin_y $orient HORIZONTAL $right_sites $site_width
    }
    incr cut
}

# Remove the channel rows between the keep-out and the north edge channel. Below M8 that
# stretch of the channel is reached only from the north edge channel, and repair buffers
# placed there left 11 motion inputs routed through the keep-out (run T15).
set north_top [[[$block findInst u_slice_0] getBBox] yMax]
set pocket 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y1 && [$box yMax] <= $north_top} {
        odb::dbRow_destroy $row
        incr pocket
    }
}
puts [format "-- keep-out %.1f x %.1f um: placement blockage, routing obstructions on M1 to M7, %d rows cut, %d rows removed above it" \
    $keepout_size $keepout_size $cut $pocket]

write_db $::env(TOP_OUTPUT)
