# Top scan stitching

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Chains 64 to 66 on core_clk and 67 on ahb_clk. The slices stitch chains 0 to 63.
set scan_plan {{64 core_clk} {65 core_clk} {66 core_clk} {67 ahb_clk}}
set scan_report reports/scan_chains.txt

# Gate the top chains' outputs with scan_en, as the RTL gates the slice chains
set scan_out_gate [[$block findBTerm scan_en] getNet]
source [file join [file dirname [info script]] .. scan_stitch_chains.tcl]

# Add the slices' chains to the report, from the slice's own
set slice_report [file join $::env(TOP_SLICE_VIEWS) reports scan_chains.txt]
set source [open $slice_report]
set slice_chains [split [string trim [read $source]] "\n"]
close $source
set report [open $scan_report a]
for {set slice 0} {$slice < 8} {incr slice} {
    foreach line $slice_chains {
        if {![regexp {^chain ([0-9]+) clock (\S+) length ([0-9]+) inversions ([0-9]+)} $line -> chain clock length inversions]} {
            error "unreadable line in $slice_report: $line"
        }
        puts $report "chain [expr {8 * $slice + $chain}] clock $clock length $length inversions $inversions slice u_slice_$slice"
    }
}
close $report

# Legalize the port buffers
join_region $block
detailed_placement -max_displacement {150 100}
check_placement -verbose
global_connect

write_db $::env(TOP_OUTPUT)
write_verilog [file rootname $::env(TOP_OUTPUT)].v
