# Pin placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# Spread ports evenly along one stretch of an edge, in the order given
proc spread {ports x0 x1 y} {
    set step [expr {($x1 - $x0) / [llength $ports]}]
    set x [expr {$x0 + $step / 2}]
    foreach port $ports {
        place_pin -pin_name $port -layer $::env(IO_PLACER_V) -location [list $x $y] \
            -pin_size {0.024 0.24} -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

# Collect port names in bus order
proc ports {args} {
    set names {}
    foreach pattern $args {
        lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]]
    }
    return $names
}

# Place the input link on the west half and the output link on the east half of the far edge
set input_link [ports pxi_valid pxi_sol pxi_ready pxi_data*]
set output_link [ports pxo_valid pxo_sol pxo_ready pxo_data*]
spread $input_link 1.0 [expr {$width / 2 - 1.0}] $height
spread $output_link [expr {$width / 2 + 1.0}] [expr {$width - 1.0}] $height

# Place test, BIST, reset and clock west of centre, line control, metric and kernels east of it
set west [ports scan_in* scan_out* scan_en test_mode bist_* core_rst_n]
set east [ports lin_* met_* krn_* ctab_*]
spread $west 1.0 [expr {$width / 2 - 1.0}] 0
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list [expr {$width / 2}] 0] \
    -pin_size {0.024 0.24} -force_to_die_boundary
spread $east [expr {$width / 2 + 1.0}] [expr {$width - 1.0}] 0

# Confirm every port is placed
set loose [lmap bterm [$block getBTerms] {
    if {[[lindex [$bterm getBPins] 0] getPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $loose]} {
    error "ports left unplaced: $loose"
}
puts "-- pins: [llength $input_link] input link and [llength $output_link] output link on the far edge,\
    [expr {[llength $west] + [llength $east] + 1}] on the band edge"

write_db $::env(SLICE_OUTPUT)
