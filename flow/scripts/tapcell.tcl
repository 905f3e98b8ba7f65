# Tap cells

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Cut rows around the macros and insert taps and end caps
tapcell -distance $::env(TAP_DISTANCE) \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_HALO) \
    -halo_width_y $::env(MACRO_HALO)

# Report utilization over the rows
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getName] eq $::env(TAP_CELL_NAME)} {
        incr taps
        continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set micron2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts [format "-- rows %.1f um2, cells %.1f um2, %d taps, utilization %.2f%%" \
    [expr {$row_area / $micron2}] [expr {$cell_area / $micron2}] $taps [expr {100.0 * $cell_area / $row_area}]]

write_db $::env(SLICE_OUTPUT)
