# Top logic region

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]

# Find the full-width band rows between the slice rows
set band_top [ord::dbu_to_microns [[[$block findInst u_slice_0] getBBox] yMin]]
set band_bottom [ord::dbu_to_microns [[[$block findInst u_slice_4] getBBox] yMax]]
set low $band_top
set high $band_bottom
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$y0 >= $band_bottom && $y1 <= $band_top && [ord::dbu_to_microns [$box dx]] > $die_width / 2.0} {
        set low [expr {min($low, $y0)}]
        set high [expr {max($high, $y1)}]
    }
}
set height [expr {$high - $low}]

# Cut the band rows where the vertical channels meet the band. The channels' wires turn onto
# the band's layers there, and with cells under the turns the detailed route of run T9 did not
# converge: after its round 7, 1,589 of 1,650 markers lay along the edges of two channels
# where they enter the band. The cut spans the channel and junction_margin on each side.
set north {}
foreach index {0 1 2 3} {
    set box [[$block findInst u_slice_$index] getBBox]
    lappend north [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set north [lsort -real -index 0 $north]
set origin [ord::dbu_to_microns [[[lindex [$block getRows] 0] getBBox] xMin]]
set windows {}
for {set index 0} {$index < 3} {incr index} {
    set west [expr {[lindex $north $index 1] - $junction_margin}]
    set east [expr {[lindex [lindex $north [expr {$index + 1}]] 0] + $junction_margin}]
    set west [expr {$origin + floor(($west - $origin) / $site_width + 1e-6) * $site_width}]
    set east [expr {$origin + ceil(($east - $origin) / $site_width - 1e-6) * $site_width}]
    lappend windows [list $west $east]
}
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [ord::dbu_to_microns [$box yMin]]
    set y1 [ord::dbu_to_microns [$box yMax]]
    if {$y0 < $low || $y1 > $high || [ord::dbu_to_microns [$box dx]] <= $die_width / 2.0} {
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    set start [ord::dbu_to_microns [$box xMin]]
    set end [ord::dbu_to_microns [$box xMax]]
    set pieces {}
    foreach window $windows {
        lappend pieces [list $start [lindex $window 0]]
        set start [lindex $window 1]
    }
    lappend pieces [list $start $end]
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
        set sites [expr {int(round(([lindex $piece 1] - [lindex $piece 0]) / $site_width))}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$part $site [ord::microns_to_dbu [lindex $piece 0]] \
                [$box yMin] $orient HORIZONTAL $sites $spacing
            incr part
        }
    }
    incr cut
}
foreach window $windows {
    puts [format "-- band rows cut from x = %.3f to %.3f um" {*}$window]
}
puts "-- $cut band rows cut at the channel junctions"

# Sum the top logic
set cells {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    lappend cells $inst
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Size the region at the planned utilization of the rows it holds, centred on the hub in the
# middle of the band. Each step widens it by the row area still missing.
set need [expr {$area / $region_utilization}]
set width [expr {$need / $height}]
for {set step 0} {$step < 20} {incr step} {
    set width [expr {ceil($width / 2.0 / $site_width) * 2.0 * $site_width}]
    set x0 [expr {$die_width / 2.0 - $width / 2.0}]
    set rows [row_area $block $x0 $low [expr {$x0 + $width}] $high]
    if {$rows >= $need} {
        break
    }
    set width [expr {$width + ($need - $rows) / $height}]
}
if {$rows < $need} {
    error [format "the top logic region holds %.1f um2 of rows after 20 steps, less than %.1f" $rows $need]
}
if {$width > $die_width - 2 * $channel_width} {
    error [format "the top logic needs a region %.1f um wide, more than the band holds" $width]
}
set x0 [expr {round(($die_width - $width) / 2.0 / $site_width) * $site_width}]
set region [odb::dbRegion_create $block top_logic]
odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $low] \
    [ord::microns_to_dbu [expr {$x0 + $width}]] [ord::microns_to_dbu $high]
set group [odb::dbGroup_create $region top_logic]
foreach inst $cells {
    $group addInst $inst
}
set rows [row_area $block $x0 $low [expr {$x0 + $width}] $high]
puts [format "-- top logic region: %.3f x %.3f um at (%.3f, %.3f), %d cells, %.1f um2, %.1f%% of its %.1f um2 of rows" \
    $width $height $x0 $low [llength $cells] $area [expr {100.0 * $area / $rows}] $rows]

write_db $::env(TOP_OUTPUT)
