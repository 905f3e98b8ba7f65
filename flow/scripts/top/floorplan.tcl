# Top outline and rows

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set slice [[ord::get_db] findMaster dcr_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]

# Sum the top logic
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# Take the widest channel allowed, 12 um, and check that the band holds the top logic region.
# The band's height comes from the die's, so the channels set the room for the top logic's
# east-west wiring: with 10 um channels (an 18.4 um band) the placed top overflowed global
# routing at the band's centre, and with 12 um (22.4 um) it routed without overflow.
# The width is four slices, three channels and a 10 um column at the west and east edges for
# the link stages and the south links' turn into the south edge channel. With 6 um columns
# the south-west corner overflowed global routing by 1,616 tracks (run T14). The first
# channel's centre then stands 2 um east of a quarter of the width, which the notches'
# 2 um of room on either side of the keep-out allow. The height follows from 1.3:1.
# The north row sits where its notches put the keep-out a third down from the north edge, and
# the band is what is left above the south row and its edge channel. The region may take at
# most two thirds of the band, so that the band's ends stay free for repeaters.
set south_y [expr {round($edge_channel / $row_height) * $row_height}]
for {set channel $channel_width} {$channel <= $channel_limit} {set channel [expr {$channel + 0.5}]} {
    set die_width [expr {ceil((4 * $slice_width + 3 * $channel + 2 * $edge_column) / $site_width) * $site_width}]
    set die_height [expr {round($die_width / $aspect_ratio / $row_height) * $row_height}]
    set north_y [expr {round(($die_height * 2.0 / 3.0 - $notch_bottom - $notch_height / 2.0) / $row_height) * $row_height}]
    set band [expr {$north_y - $south_y - $slice_height}]
    set rows_height [expr {$band - 2 * [lindex $row_halo 1]}]
    set region_width [expr {$rows_height > 0 ? $area / $region_utilization / $rows_height : Inf}]
    puts [format "-- channel %.1f um: outline %.3f x %.3f um, band %.2f um, region %.1f um wide" \
        $channel $die_width $die_height $band $region_width]
    if {$region_width <= $die_width * 2.0 / 3.0} {
        break
    }
}
if {$channel > $channel_limit} {
    error [format "no channel up to %.1f um leaves a band for %.1f um2 of top logic" $channel_limit $area]
}
puts [format "-- top outline: %.3f x %.3f um (%.3f:1), channels %.1f um, slices %.3f x %.3f um, %.1f um2 of top logic" \
    $die_width $die_height [expr {$die_width / $die_height}] $channel $slice_width $slice_height $area]

# Make rows over the die, two rows in from its edges. A rail right on the die edge is
# never reached by a strap via (PSM-0069).
set margin [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

write_db $::env(TOP_OUTPUT)
