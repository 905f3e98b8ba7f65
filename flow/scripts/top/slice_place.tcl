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

# Read the channel width back from the outline
set channel [expr {($die_width - 4 * $slice_width - 2 * $edge_column) / 3.0}]

# Place slices 0 to 3 west to east in the north row and 4 to 7 in the south row. Each row
# alternates its orientation so that neighbours mirror each other about the channels, and
# the south row is flipped so that every control edge faces the band.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcr_slice"} {
        continue
    }
    if {![regexp {u_slice_([0-7])$} [$inst getName] -> index]} {
        error "unexpected slice instance [$inst getName]"
    }
    set column [expr {$index % 4}]
    set x [expr {round(($edge_column + $column * ($slice_width + $channel)) / $site_width) * $site_width}]
    if {$index < 4} {
        set y $north_y
        set orient [lindex {R0 MY} [expr {$column % 2}]]
    } else {
        set y $south_y
        set orient [lindex {MX R180} [expr {$column % 2}]]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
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
