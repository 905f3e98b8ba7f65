# Slice floorplan

source [file join [file dirname [info script]] setup.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc dbu {microns} {
    return [expr {round($microns * $::micron)}]
}

# Measure the standard cells and the macros
set cell_area 0.0
set bank_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeram_256x64"} {
        incr bank_count
    }
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
}
if {$bank_count != 9} {
    error "the slice floorplan holds nine line banks, the netlist has $bank_count"
}
set bank [$db findMaster fakeram_256x64]
set bank_w [$bank getWidth]
set bank_h [$bank getHeight]
set table [$db findMaster fakeregfile_128x64]
set table_w [$table getWidth]
set table_h [$table getHeight]
foreach lib [$db getLibs] {
    if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} break
}
set site_w [$site getWidth]
set row_h [$site getHeight]
set m4_pitch [[[$db getTech] findLayer M4] getPitch]
set channel [dbu $::env(MACRO_CHANNEL)]
set halo [dbu $::env(MACRO_HALO)]

# Start the width at the far row: two pin-to-pin pairs and a fifth bank, three channels
set width [expr {int(ceil(double(5 * $bank_w + 3 * $channel) / $site_w)) * $site_w}]
set target [expr {$cell_area / ($::env(CORE_UTILIZATION) / 100.0)}]

# Free row length at one row, given blocked rectangles
proc free_length {y0 y1 width rects} {
    set spans {}
    foreach rect $rects {
        lassign $rect x0 ry0 x1 ry1
        if {$ry1 > $y0 && $ry0 < $y1} {
            lappend spans [list [expr {max(0, $x0)}] [expr {min($width, $x1)}]]
        }
    }
    set covered 0
    set reach 0
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span x0 x1
        set x0 [expr {max($x0, $reach)}]
        if {$x1 > $x0} {
            incr covered [expr {$x1 - $x0}]
            set reach $x1
        }
    }
    return [expr {$width - $covered}]
}

# Widen the slice until the die can be 1.3:1
#
# The die is four slices and three channels wide (plus half a channel at each
# edge) and two slices, the band and two edge channels (about 40 um) high. A slice
# taller than 0.77 of its width would leave the band a negative height, so the
# width grows in steps of ten sites and the height is found again each time.
set die_margin [dbu $::env(SLICE_DIE_MARGIN)]
while 1 {
    # Place the notch a third down the die, about h/3 above the band edge
    set rows [expr {int(ceil(double($bank_h * 2) / $row_h))}]
    while 1 {
        set height [expr {$rows * $row_h}]
        set notch_centre [expr {$height / 3 + [dbu $::env(NOTCH_CENTRE_SHIFT)]}]
        set notch_x [expr {($width - [dbu $::env(NOTCH_DEPTH)]) / $site_w * $site_w}]
        set notch_y0 [expr {($notch_centre - [dbu $::env(NOTCH_HEIGHT)] / 2) / $row_h * $row_h}]
        set notch_y1 [expr {int(ceil(double($notch_centre + [dbu $::env(NOTCH_HEIGHT)] / 2) / $row_h)) * $row_h}]

        # Fit the band row west of the notch, narrowing its channels if needed
        set band_channel [expr {min($channel, ($notch_x - 4 * $bank_w) / 2 / $site_w * $site_w)}]
        if {$band_channel < [dbu 5.0]} {
            error "band row channels of [ord::dbu_to_microns $band_channel] um are below 5 um"
        }

        # Lay out the macro rows: pairs face each other across a channel
        set far_x [list 0 [expr {$bank_w + $channel}] [expr {2 * $bank_w + $channel}] \
            [expr {3 * $bank_w + 2 * $channel}] [expr {$width - $bank_w}]]
        set far_orient {MY R0 MY R0 R0}
        set band_x [list 0 [expr {$bank_w + $band_channel}] [expr {2 * $bank_w + $band_channel}] \
            [expr {3 * $bank_w + 2 * $band_channel}]]
        set band_orient {MY R0 MY R0}
        set table_x [expr {$width - $table_w}]
        # One M4 pitch above the notch: flush on its edge, the table's pins sit 48 nm from the
        # notch's obstruction, where the M4 spacing rule wants 72 nm
        set table_y [expr {(int(ceil(double($notch_y1) / $m4_pitch)) + 1) * $m4_pitch}]

        # Collect what blocks rows
        set far_y [expr {($height - $bank_h) / $m4_pitch * $m4_pitch}]
        set blocked [list [list $notch_x [expr {$notch_y0 - $row_h}] $width [expr {$notch_y1 + $row_h}]]]
        foreach x $band_x {
            lappend blocked [list [expr {$x - $halo}] 0 [expr {$x + $bank_w + $halo}] [expr {$bank_h + $halo}]]
        }
        lappend blocked [list [expr {$table_x - $halo}] [expr {$table_y - $halo}] $width [expr {$table_y + $table_h + $halo}]]
        foreach x $far_x {
            lappend blocked [list [expr {$x - $halo}] [expr {$far_y - $halo}] [expr {$x + $bank_w + $halo}] $height]
        }

        # Grow the height row by row until the rows hold the cells at the target utilization
        set row_area 0.0
        for {set r 1} {$r < $rows - 1} {incr r} {
            set row_area [expr {$row_area + double([free_length [expr {$r * $row_h}] [expr {($r + 1) * $row_h}] $width $blocked]) * $row_h}]
        }
        set fits [expr {$table_y + $table_h + 2 * $halo <= $far_y}]
        if {$row_area >= $target && $fits} break
        incr rows
    }
    if {4 * $width >= 2.6 * $height + $die_margin} break
    incr width [expr {10 * $site_w}]
}
puts [format "-- floorplan: die %.3f x %.3f um, cells %.1f um2, rows %.1f um2, utilization %.2f%%" \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] [expr {$cell_area / $micron / $micron}] \
    [expr {$row_area / $micron / $micron}] [expr {100.0 * $cell_area / $row_area}]]
puts [format "-- channels %.3f um (far row), %.3f um (band row), notch x %.3f..%.3f y %.3f..%.3f" \
    [ord::dbu_to_microns $channel] [ord::dbu_to_microns $band_channel] [ord::dbu_to_microns $notch_x] \
    [ord::dbu_to_microns $width] [ord::dbu_to_microns $notch_y0] [ord::dbu_to_microns $notch_y1]]

# Create die, rows and tracks
set die [list 0 0 [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
initialize_floorplan -die_area $die -core_area $die -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Drop the rows on the north and south edges: a rail on the die edge gets no vias to the straps.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == 0 || [$box yMax] == $height} {
        odb::dbRow_destroy $row
    }
}

# Shorten the rows that reach into the notch or touch it, to one macro halo short of its
# west edge. A rail along the notch edge would be cut off by the routing blockage and leave
# its row unsupplied, and a cell flush on the edge has its pins' wires closer to the
# obstruction than the M4 spacing rule allows (run SL4 on layout S9). The strip is left in
# the row area above, which sizes the outline, so that the outline stays that of layout S9.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $notch_y1 || [$box yMax] < $notch_y0} continue
    set name [$row getName]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites [expr {($notch_x - $halo - [lindex $origin 0]) / $site_w}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_w
}

# Keep cells and metal below M7 out of the notch
set blockage [odb::dbBlockage_create $block $notch_x $notch_y0 $width $notch_y1]
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $notch_x $notch_y0 $width $notch_y1
}

# Record the macro sites for the macro stage
set sites {}
foreach x $far_x orient $far_orient {
    lappend sites [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $far_y] $orient]
}
foreach x $band_x orient $band_orient {
    lappend sites [list [ord::dbu_to_microns $x] 0 $orient]
}
lappend sites [list [ord::dbu_to_microns $table_x] [ord::dbu_to_microns $table_y] R0]
odb::dbStringProperty_create $block macro_sites $sites

write_db $::env(SLICE_OUTPUT)
