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
# middle of the band. Each step widens it by the row area still missing, where rows are cut.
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
