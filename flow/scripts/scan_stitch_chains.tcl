# Scan chain stitching, shared by both levels

# The caller sets scan_plan and scan_report. A plan entry is {chain clock}, or {chain clock
# spill}: such a chain takes the flops of spill that its own chains of scan_chain_limit cannot
# hold, behind a lockup latch.
if {![info exists scan_chain_limit]} {
    set scan_chain_limit 1200
}
set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc scan_clock_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input "NULL"
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL"} {
                break
            }
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# Collect the scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [scan_clock_of [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan flop [$inst getName] has no clock traced to a port"
    }
    dict lappend flops_by_clock $clock $inst
}
dict for {clock flops} $flops_by_clock {
    puts "-- scan: [llength $flops] flops on $clock"
}

# Order flops in stripes: up the west half of each stripe and back down its east half,
# so that each chain starts and ends on the edge that holds the scan ports.
# The optional sizes give each stripe's length from the west, in place of equal stripes.
proc scan_order {flops count {sizes {}}} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $x $y $inst]
    }
    set located [lsort -integer -index 0 $located]
    set total [llength $located]
    if {![llength $sizes]} {
        for {set chain 0} {$chain < $count} {incr chain} {
            lappend sizes [expr {($chain + 1) * $total / $count - $chain * $total / $count}]
        }
    }
    set chains {}
    set first 0
    foreach size $sizes {
        set last [expr {$first + $size - 1}]
        set stripe [lrange $located $first $last]
        set first [expr {$last + 1}]
        set half [expr {[llength $stripe] / 2}]
        set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
        set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
        lappend chains [lmap item [concat $up $down] {lindex $item 2}]
    }
    return $chains
}

# Keep a synchronizer's first stage off the end of a chain: the shift would then
# capture scan_out from a stage that the crossing check treats as metastable.
proc scan_last_safe {chain} {
    set last [lindex $chain end]
    if {[regexp {sync} [$last getName]]} {
        for {set index [expr {[llength $chain] - 2}]} {$index >= 0} {incr index -1} {
            if {![regexp {sync} [[lindex $chain $index] getName]]} {
                set other [lindex $chain $index]
                set chain [lreplace $chain $index $index $last]
                set chain [lreplace $chain end end $other]
                break
            }
        }
    }
    return $chain
}

# Find the centre of a port's first pin
proc scan_port_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Add a buffer next to a location, from one net to another
proc scan_buffer {name input output x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Detach a port from its net, and remove the buffers and tie cells that only drove it
proc scan_free_port {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    while {$net ne "NULL"} {
        set driver ""
        set loads [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$loads} {
            break
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] && ![string match TIE* $master]} {
            break
        }
        set next "NULL"
        if {[string match BUF* $master]} {
            set next [[$inst findITerm A] getNet]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# Detach a port's loads, removing input buffers that only served it
proc scan_free_input {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
                odb::dbNet_destroy $output
            }
        } else {
            $iterm disconnect
        }
    }
}

# Split each clock's flops into its chains. Where a clock's own chains cannot hold its flops,
# the spill chain takes the east stripe of them after its own clock's flops, and every chain
# involved is balanced to the same length.
set chain_list {}
set plan_by_clock [dict create]
set spill_of [dict create]
foreach item $scan_plan {
    lassign $item chain clock spill
    dict lappend plan_by_clock $clock $chain
    if {$spill ne ""} {
        dict set spill_of $spill [list $chain $clock]
    }
}
set spilled [dict create]
dict for {clock chains} $plan_by_clock {
    if {![dict exists $flops_by_clock $clock]} {
        error "no scan flops on $clock"
    }
    set flops [dict get $flops_by_clock $clock]
    set count [llength $chains]
    set total [llength $flops]
    if {$total <= $count * $scan_chain_limit} {
        set ordered [scan_order $flops $count]
    } elseif {[dict exists $spill_of $clock]} {
        lassign [dict get $spill_of $clock] spill_chain spill_clock
        set host [llength [dict get $flops_by_clock $spill_clock]]
        set size [expr {min($scan_chain_limit, ($total + $host + $count) / ($count + 1))}]
        set rest [expr {$total - $count * $size}]
        if {$host + $rest > $scan_chain_limit} {
            error "$total flops on $clock and $host on $spill_clock do not fit [expr {$count + 1}] chains of $scan_chain_limit"
        }
        set ordered [scan_order $flops [expr {$count + 1}] [concat [lrepeat $count $size] $rest]]
        dict set spilled $spill_chain [list $clock [scan_last_safe [lindex $ordered end]]]
        puts "-- scan: $rest flops on $clock go to chain $spill_chain behind a lockup latch"
    } else {
        error "$total flops on $clock do not fit $count chains of $scan_chain_limit"
    }
    foreach chain $chains part [lrange $ordered 0 [expr {$count - 1}]] {
        lappend chain_list [list $chain $clock [scan_last_safe $part]]
    }
}
foreach clock [dict keys $plan_by_clock] {
    dict unset flops_by_clock $clock
}
if {[dict size $flops_by_clock]} {
    error "scan flops on clocks that no chain serves: [dict keys $flops_by_clock]"
}
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]

# Stitch each chain: scan_in, flop to flop from QN to SI, then scan_out
set tie_net [$block findNet scan_si_tie]
if {$tie_net ne "NULL"} {
    $tie_net setDoNotTouch 0
}
# Link flops from QN to SI, starting from a net, and return the last QN net
proc scan_link {chain previous flops} {
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create [ord::get_db_block] "scan_chain_${chain}_[$flop getName]_qn"]
            [$flop findITerm QN] connect $previous
        }
    }
    return $previous
}

set report [open $scan_report w]
foreach item [lsort -integer -index 0 $chain_list] {
    lassign $item chain clock flops
    set spill_clock ""
    set spill_flops {}
    if {[dict exists $spilled $chain]} {
        lassign [dict get $spilled $chain] spill_clock spill_flops
    }
    set length [expr {[llength $flops] + [llength $spill_flops]}]
    if {$length > $scan_chain_limit} {
        error "chain $chain has $length flops, over $scan_chain_limit"
    }

    # Feed the first flop from scan_in through a buffer at the port
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "chain $chain has no scan_in or scan_out port"
    }
    set in_net [$in_port getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in_pad_$chain"]
        $in_port connect $in_net
    }
    scan_free_input $in_net
    set first_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
    lassign [scan_port_location $in_port] port_x port_y
    scan_buffer "scan_in_buffer_$chain" $in_net $first_net $port_x $port_y
    set previous $first_net

    # Link the flops
    set previous [scan_link $chain $previous $flops]

    # Cross into the spill clock's flops through a lockup latch on the chain's own clock. It is
    # transparent while that clock is low, so the spill clock's first flop still takes the old
    # bit when its edge comes later than the launching flop's.
    set lockup_line ""
    if {[llength $spill_flops]} {
        set launch [lindex $flops end]
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
        [$lockup findITerm D] connect $previous
        [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
        set previous [odb::dbNet_create $block "scan_chain_${chain}_lockup"]
        [$lockup findITerm Q] connect $previous
        $lockup setLocation {*}[$launch getLocation]
        $lockup setPlacementStatus PLACED
        set previous [scan_link $chain $previous $spill_flops]
        set flops [concat $flops $spill_flops]
        set lockup_line " lockup scan_lockup_$chain spill $spill_clock [llength $spill_flops]"
    }

    # Drive scan_out through a buffer at the port, or through an AND with scan_en where
    # the caller names a gate net (scan_out_gate), as the top's RTL gates its slice chains
    scan_free_port $out_port
    set out_net [odb::dbNet_create $block "scan_out_pad_$chain"]
    $out_port connect $out_net
    lassign [scan_port_location $out_port] port_x port_y
    if {[info exists scan_out_gate]} {
        set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] "scan_out_gate_$chain"]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $scan_out_gate
        [$gate findITerm Y] connect $out_net
        $gate setLocation $port_x $port_y
        $gate setPlacementStatus PLACED
    } else {
        scan_buffer "scan_out_buffer_$chain" $previous $out_net $port_x $port_y
    }

    # Every SDFH inverts, and the buffers do not
    puts $report "chain $chain clock $clock length $length inversions $length first [[lindex $flops 0] getName] last [[lindex $flops end] getName]$lockup_line"
    puts "-- scan: chain $chain on $clock, $length flops$lockup_line"
}
close $report

# Remove the scan-in tie, which no flop uses now
if {$tie_net ne "NULL"} {
    if {[llength [$tie_net getITerms]] != 1} {
        error "scan_si_tie still has [expr {[llength [$tie_net getITerms]] - 1}] loads after stitching"
    }
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}
