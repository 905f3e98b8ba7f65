# Monitor keep-out of the top

set size $::env(PHYS_KEEPOUT_SIZE)
if {![file readable $::env(PHYS_KEEPOUT_DB)]} {
    puts "KEEPOUT GDS FAIL: missing database $::env(PHYS_KEEPOUT_DB)"
    exit 1
}
read_db $::env(PHYS_KEEPOUT_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]

# Find the hard placement blockage of the keep-out's size
set found {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && abs([ord::dbu_to_microns [$box getDX]] - $size) < 0.01
            && abs([ord::dbu_to_microns [$box getDY]] - $size) < 0.01} {
        lappend found [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
if {[llength $found] != 1} {
    puts "KEEPOUT GDS FAIL: [llength $found] placement blockages of $size x $size um in $::env(PHYS_KEEPOUT_DB), one expected"
    exit 1
}
lassign [lindex $found 0] x0 y0 x1 y1

# Compare its centre with a quarter of the width and a third of the height from the north edge
set center_x [expr {($x0 + $x1) / 2.0}]
set center_y [expr {($y0 + $y1) / 2.0}]
puts [format "-- die %.3f x %.3f um, keep-out %.3f %.3f %.3f %.3f um, centre (%.3f, %.3f) against (%.3f, %.3f)" \
    $width $height $x0 $y0 $x1 $y1 $center_x $center_y [expr {$width / 4.0}] [expr {$height * 2.0 / 3.0}]]
if {abs($center_x - $width / 4.0) > 0.5 || abs($center_y - $height * 2.0 / 3.0) > 0.5} {
    puts "KEEPOUT GDS FAIL: the keep-out centre is more than 0.5 um from W/4, 2H/3"
    exit 1
}

set file [open $::env(PHYS_KEEPOUT_FILE) w]
puts $file [format "%.4f %.4f %.4f %.4f" $x0 $y0 $x1 $y1]
close $file
puts "-- keep-out box written to $::env(PHYS_KEEPOUT_FILE)"
