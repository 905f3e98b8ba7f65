# Scan stitching

source [file join [file dirname [info script]] setup.tcl]

# Eight core_clk chains, on scan_in[7:0] and scan_out[7:0]
set scan_plan {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_plan [list $chain core_clk]
}
set scan_report reports/scan_chains.txt
source [file join [file dirname [info script]] scan_stitch_chains.tcl]

# Legalize the port buffers
detailed_placement
check_placement -verbose
global_connect

write_db $::env(SLICE_OUTPUT)
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} [file rootname $::env(SLICE_OUTPUT)].v
