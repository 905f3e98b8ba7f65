# Slice placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]
set slice [[ord::get_db] findMaster dcr_slice]
set slice_width [ord::dbu_to_microns [$slice getWidth]]
set slice_height [ord::dbu_to_microns [$slice getHeight]]

# Set the north row so that the slice notches are centred a third of the way down from the
# north edge, where the monitor keep-out belongs. The south row keeps its edge channel.
set keepout_y [expr {$die_height * 2.0 / 3.0}]
set north_y [expr {round(($keepout_y - $notch_bottom - $notch_height / 2.0) / $row_height) * $row_height}]
set south_y [expr {round($edge_channel / $row_height) * $row_height}]

# Read the channel width back from the outline, as a whole number of sites. The west edge
# column keeps its width on the site grid, which holds slice 0 and the notch opening where
# the keep-out fits, and the east edge column takes the rest. Each slice position rounded to
# the site grid from a 10 um edge column made channels of 12.012 and 12.060 um, over the
# 12 um that the floorplan allows (run T17).
set sites [expr {round($die_width / $site_width)}]
set slice_sites [expr {round($slice_width / $site_width)}]
if {abs($sites * $site_width - $die_width) > 1e-6 || abs($slice_sites * $site_width - $slice_width) > 1e-6} {
    error "die width $die_width or slice width $slice_width um is not a whole number of $site_width um sites"
}
set channel_sites [expr {int(floor(($sites - 4 * $slice_sites - 2 * $edge_column / $site_width) / 3.0))}]
set west_sites [expr {round($edge_column / $site_width)}]
if {$sites - 4 * $slice_sites - 3 * $channel_sites - $west_sites < $west_sites} {
    error "the east edge column would be narrower than the west one"
}
set channel [expr {$channel_sites * $site_width}]
set west_column [expr {$west_sites * $site_width}]
puts [format "-- channels of %d sites (%.3f um), west edge column %.3f um, east edge column %.3f um" \
    $channel_sites $channel $west_column \
    [expr {($sites - 4 * $slice_sites - 3 * $channel_sites - $west_sites) * $site_width}]]

# Place slices 0 to 3 west to east in the north row and 4 to 7 in the south row. Each row
# alternates its orientation so that neighbours mirror each other about the channels, and
# the south row is flipped so that every control edge faces the band.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dcr_slice" && ![regexp {^u_slice_[0-7]$} [$inst getName]]} {
        error "unexpected slice instance [$inst getName]"
    }
}
proc place_slice {block index x y} {
    set column [expr {$index % 4}]
    if {$index < 4} {
        set orient [lindex {R0 MY} [expr {$column % 2}]]
    } else {
        set orient [lindex {MX R180} [expr {$column % 2}]]
    }
    set inst [$block findInst u_slice_$index]
    $inst setPlacementStatus UNPLACED
    place_macro -macro_name u_slice_$index -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    return [$inst getBBox]
}

# Pull a slice back west where place_macro's move onto the tracks, which is up to 0.05 um
# east and differs by orientation, opens its channel past the limit (12.012 um in trial T18)
set x [expr {$west_sites * $site_width}]
set previous ""
for {set column 0} {$column < 4} {incr column} {
    if {$previous ne ""} {
        set x [expr {[ord::dbu_to_microns [$previous xMax]] + $channel}]
    }
    for {set attempt 0} {1} {incr attempt} {
        set box [place_slice $block $column $x $north_y]
        if {$previous eq ""} {
            break
        }
        set gap [expr {[ord::dbu_to_microns [expr {[$box xMin] - [$previous xMax]}]]}]
        if {$gap <= $channel_limit + 1e-6} {
            break
        }
        if {$attempt == 4} {
            error [format "u_slice_%d: channel %.3f um after %d attempts" $column $gap $attempt]
        }
        set x [expr {$x - ($gap - $channel) - 0.001}]
    }
    set x [ord::dbu_to_microns [$box xMin]]
    set south [place_slice $block [expr {$column + 4}] $x $south_y]
    if {[$south xMin] != [$box xMin]} {
        error "u_slice_[expr {$column + 4}] landed at x = [ord::dbu_to_microns [$south xMin]] um, not under u_slice_$column"
    }
    set previous $box
}
foreach index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_slice_$index]
    set box [$inst getBBox]
    puts [format "-- %s: %s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Report the channels
set band [expr {$north_y - $south_y - $slice_height}]
set north_channel [expr {$die_height - $north_y - $slice_height}]
puts [format "-- slice rows at y = %.3f and %.3f um, channels %.3f um, band %.3f um, edge channels %.3f um north and %.3f um south" \
    $south_y $north_y $channel $band $north_channel $south_y]

# Remove rows under the slices and their halo
cut_rows -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

write_db $::env(TOP_OUTPUT)
