# Top timing and slew ECO on the routed database

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Time on the extraction of the stage before
set ::env(DCR_LAYOUT_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
puts [format "-- before: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Note every cell's master and place, to find what the repairs change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Repair slew, then setup, then hold, without taking out buffers whose removal would
# leave the router's wires on merged nets
repair_design_test_free -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 8 -skip_buffer_removal -max_buffer_percent 5
puts [format "-- repaired: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Legalize the new and resized cells only, and take the wires off every net on a new,
# resized or moved cell. The others are locked first, so that the region takes only new and
# resized cells: an unchanged buffer that an earlier stage legalized into a channel near the
# band would join the region locked outside it (DPL-0033, run T11).
proc legalize_changes {block before} {
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
            && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    join_region $block
    detailed_placement -max_displacement {150 100}
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [list $changed $nets]
}
lassign [legalize_changes $block $before] changed nets

# Route again the signal nets that the detailed route left markers on, and these pins' nets.
# The ECO's detailed route stopped on each for a pin without an access point (DRT-1231),
# although the ECO had not touched its net (run T17).
set marked 0
foreach pin {{u_motion_fe.read_decoded$_SDFF_PN0_/SI}} {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        continue
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr marked
    }
}
if {[file exists reports/5_2_route_drc.rpt]} {
    set report [open reports/5_2_route_drc.rpt]
    foreach name [regexp -all -inline {net:\S+} [read $report]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            incr marked
        }
    }
    close $report
}
proc destroy_wires {nets} {
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
destroy_wires $nets
puts "-- $changed cells changed, [dict size $nets] nets to route again, $marked of them for the route's markers and pin access"

global_route -end_incremental -congestion_report_file reports/5_4_congestion.rpt
global_connect

# Repair slew again on the global routes. The nets that the first repair made have no
# extracted parasitics, so it judged them with no wire: two buffers that it placed in the
# channels drove 140 um detours and missed the slew limit by up to 47 ps (run TL3a, T17).
estimate_parasitics -global_routing
set slew_misses [sta::max_slew_violation_count]
puts "-- $slew_misses slew violations on the global routes after the first repair"
if {$slew_misses > 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    repair_design_test_free -slew_margin 10 -cap_margin 10
    lassign [legalize_changes $block $before] changed second
    destroy_wires $second
    puts "-- second slew repair: $changed cells changed, [dict size $second] nets to route again"
    global_route -end_incremental -congestion_report_file reports/5_4_congestion_2.rpt
    global_connect
    estimate_parasitics -global_routing
    puts "-- [sta::max_slew_violation_count] slew violations on the global routes after the second repair"
}
puts [format "-- on the global routes: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Route the changed nets, and go on with what the main route left for at most 20 rounds, so that the
# stage ends within a working session while the main route does not converge
detailed_route -output_drc reports/5_4_eco_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 20 -or_seed 42 -verbose 1
check_antennas -report_file reports/5_4_antennas.rpt
set markers 0
if {[file exists reports/5_4_eco_drc.rpt]} {
    set report [open reports/5_4_eco_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
}
puts "-- ECO route: $markers violations left"

write_db $::env(TOP_OUTPUT)
