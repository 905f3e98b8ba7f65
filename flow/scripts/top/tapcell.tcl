# Top tap cells

source [file join [file dirname [info script]] setup.tcl]

# Place taps in every row, the short channel rows included
tapcell -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x [lindex $row_halo 0] \
    -halo_width_y [lindex $row_halo 1]

# Count them
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
        incr taps
    }
}
puts "-- top taps: $taps"

write_db $::env(TOP_OUTPUT)
