# Timing and slew ECO on the routed slice

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Apply the SLVT recovery to the routed database
set swaps [open $::env(SLICE_SWAPS)]
set count 0
foreach line [split [string trim [read $swaps]] "\n"] {
    lassign $line name master
    [$block findInst $name] swapMaster [$db findMaster $master]
    incr count
}
close $swaps
puts "-- $count SLVT cells swapped to LVT"

# Time on the parasitics extracted after the recovery. Extraction in this session would
# drop the router's patches from the database that it writes.
set ::env(DCR_LAYOUT_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(SLICE_DONT_USE)
read_spef $::env(SLICE_SPEF)
puts [format "-- before: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Note every cell's master and place, to find what the repairs change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental

# Upsize the macro clock gates. Each drives a macro clock pin across the pin channel,
# and the tree's repair leaves gated clock nets alone, so an x1 gate misses the slew limit.
set gates 0
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^ICGx1_ASAP7_75t_(.)$} [get_property $cell ref_name] -> flavour]} {
        replace_cell $cell ICGx4_ASAP7_75t_$flavour
        incr gates
    }
}
puts "-- $gates clock gates upsized to x4"

# Repair slew, then setup, then hold, without taking out buffers whose removal would
# leave the router's wires on merged nets
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 8 -skip_buffer_removal -max_buffer_percent 5
puts [format "-- repaired: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Legalize the new and resized cells only
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net on a new, resized or moved cell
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

# Keep M4 one more pitch clear of the notch's west edge, and route again the nets that the
# detailed route left against it. A via's M4 pad on the last track beside the notch stood
# 67 nm from its obstruction, where the spacing rule wants 72 nm (layout S10).
set m4 [[$db getTech] findLayer M4]
set die_x [[$block getDieArea] xMax]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m4 && [$box xMax] == $die_x && [$box xMin] > 0} {
        odb::dbObstruction_create $block $m4 [expr {[$box xMin] - [$m4 getPitch]}] [$box yMin] [$box xMin] [$box yMax]
    }
}
set marked 0

# Route these pins' nets again too. The ECO's detailed route stopped on each for a pin
# without an access point (DRT-1231), although the ECO had not touched its net (layout S10).
foreach pin {{u_scale/scaled\[77\]$_DFF_P_/D}} {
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
        if {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            incr marked
        }
    }
    close $report
}

foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "-- $changed cells changed, [dict size $nets] nets to route again, $marked of them for the route's markers and pin access"

global_route -end_incremental -congestion_report_file reports/5_4_congestion.rpt
global_connect

# Route the changed nets
detailed_route -output_drc reports/5_4_eco_drc.rpt -drc_report_iter_step 10 \
    -droute_end_iter 64 -or_seed 42 -verbose 1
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

write_db $::env(SLICE_OUTPUT)
