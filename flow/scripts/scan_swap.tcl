# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]

set scan_level slice
source [file join [file dirname [info script]] scan_swap_cells.tcl]

write_db $::env(SLICE_OUTPUT)
