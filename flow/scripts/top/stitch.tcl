# Top scan stitching

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Chains 64 to 66 on core_clk and 67 on ahb_clk, which also takes the core_clk flops that do
# not fit three chains. The slices stitch chains 0 to 63. A trial can lower the chain limit
# (DCR_SCAN_CHAIN_LIMIT) to build the lockup chain on a netlist with fewer flops.
set scan_plan {{64 core_clk} {65 core_clk} {66 core_clk} {67 ahb_clk core_clk}}
set scan_chain_limit 1200
if {[info exists ::env(DCR_SCAN_CHAIN_LIMIT)]} {
    set scan_chain_limit $::env(DCR_SCAN_CHAIN_LIMIT)
}
set scan_report reports/scan_chains.txt

# Gate the top chains' outputs with scan_en, as the RTL gates the slice chains, behind the
# pin's own buffer where placement gave it one
set scan_out_gate [[$block findBTerm scan_en] getNet]
set loads [$scan_out_gate getITerms]
if {[llength $loads] == 1} {
    set port_buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$port_buffer getMaster] getName]]} {
        set scan_out_gate [[$port_buffer findITerm Y] getNet]
    }
}
source [file join [file dirname [info script]] .. scan_stitch_chains.tcl]

# Reorder the top chains around their pins, below the middle channel. The shared order runs
# each chain from one end of its stripe to the other, which suits the slice's spread ports, but
# left the first flop of chain 64 and the last of chain 66 over 100 um from the pins, and repair
# repeated those wires through a second vertical channel (run T8). Each chain now runs out along
# the lower half of its stripe and back along the upper half, away from the pins on each side,
# so that it starts and ends at the point of its stripe nearest the pins.
proc scan_order_around {flops anchor} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 1 $located]
    set half [expr {[llength $located] / 2}]
    set lower [lrange $located 0 [expr {$half - 1}]]
    set upper [lrange $located $half end]
    set sequence {}
    foreach {half_list side order} [list $lower west -decreasing $upper west -increasing $upper east -increasing $lower east -decreasing] {
        set part {}
        foreach item $half_list {
            if {($side eq "west") == ([lindex $item 0] < $anchor)} {
                lappend part $item
            }
        }
        lappend sequence {*}[lsort -integer $order -index 0 $part]
    }
    return [lmap item $sequence {lindex $item 2}]
}

# Find a chain's flops in order, from its scan-in net along QN to SI, as segments split at
# lockup latches. Return the segments and the latches.
proc scan_chain_segments {net} {
    set segments {}
    set lockups {}
    set flops {}
    while {1} {
        set next ""
        set lockup ""
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                set next [$iterm getInst]
            } elseif {$pin eq "D" && [string match DLL* [[[$iterm getInst] getMaster] getName]]} {
                set lockup [$iterm getInst]
            }
        }
        if {$next ne ""} {
            lappend flops $next
            set net [[$next findITerm QN] getNet]
        } elseif {$lockup ne ""} {
            lappend segments $flops
            lappend lockups $lockup
            set flops {}
            set net [[$lockup findITerm Q] getNet]
        } else {
            lappend segments $flops
            return [list $segments $lockups]
        }
    }
}

set anchor [lindex [scan_port_location [$block findBTerm "scan_in\[64\]"]] 0]
set chain_lines {}
foreach item $scan_plan {
    lassign $item chain clock
    set in_net [$block findNet "scan_chain_${chain}_in"]
    lassign [scan_chain_segments $in_net] segments lockups
    set stitched [llength [concat {*}$segments]]

    # Link each segment again in the new order, with its lockup latch beside its last flop
    set previous $in_net
    set flops {}
    set lockup_line ""
    foreach segment $segments lockup [concat $lockups {{}}] {
        set ordered [scan_order_around $segment $anchor]
        if {$lockup eq ""} {
            set ordered [scan_last_safe $ordered]
        }
        set previous [scan_link $chain $previous $ordered]
        lappend flops {*}$ordered
        if {$lockup ne ""} {
            set input [$lockup findITerm D]
            $input disconnect
            $input connect $previous
            $lockup setLocation {*}[[lindex $ordered end] getLocation]
            set previous [[$lockup findITerm Q] getNet]
            set lockup_line " lockup [$lockup getName] spill"
        } elseif {$lockup_line ne ""} {
            append lockup_line " [scan_clock_of [[lindex $ordered 0] findITerm CLK]] [llength $ordered]"
        }
    }
    if {[llength $flops] != $stitched} {
        error "chain $chain lost flops in reordering"
    }
    set gate [[$block findInst "scan_out_gate_$chain"] findITerm A]
    $gate disconnect
    $gate connect $previous

    set first [lindex $flops 0]
    set last [lindex $flops end]
    lappend chain_lines "chain $chain clock $clock length $stitched inversions $stitched first [$first getName] last [$last getName]$lockup_line"
    puts [format "-- scan: chain %d reordered, first flop at x = %.1f um, last at x = %.1f um, pins at x = %.1f um" $chain \
        [ord::dbu_to_microns [lindex [$first getLocation] 0]] [ord::dbu_to_microns [lindex [$last getLocation] 0]] \
        [ord::dbu_to_microns $anchor]]
}
set report [open $scan_report w]
puts $report [join $chain_lines "\n"]
close $report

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

# Buffer each scan output at its pin. The slice chains end on the RTL's scan_en gates and the
# top chains on the gates added above, and sign-off wants a buffer between a port and logic.
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match "scan_out*" [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        error "[$bterm getName] has no driver"
    }
    if {[string match BUF* [[$driver getMaster] getName]] && [llength [$net getITerms]] == 1} {
        continue
    }
    regexp {\[([0-9]+)\]} [$bterm getName] -> chain
    lassign [scan_port_location $bterm] x y
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name scan_out_buffer_${chain}_ -net_name scan_out_drive_${chain}_
    incr port_buffers
}
puts "-- scan: $port_buffers scan_out pins buffered"

# Legalize the port buffers
join_region $block
detailed_placement -max_displacement {150 100}
check_placement -verbose
global_connect

write_db $::env(TOP_OUTPUT)
write_verilog [file rootname $::env(TOP_OUTPUT)].v
