# Top detailed route

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal M2-M7 \
    -clock M4-M7
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

set block [ord::get_db_block]
set ::env(DCR_LAYOUT_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set_global_routing_layer_adjustment M2-M7 0.0

# Repair slew and setup on the global routes, which show the detours that placement's
# straight lines miss. On T18's first global route this took 5 minutes and moved setup
# from -618.5 to -179.7 ps, where the flops of the motion word sat under the keep-out. It
# runs here on the saved routes: within the global route's own session the increment ended
# with GRT-0229, an edge usage of 65535 (trial T18).
estimate_parasitics -global_routing
puts [format "-- global route: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew violations" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count]]
# Find the pins' access points as the global route stage did before it routed. Without them
# the increment placed some pins outside their saved guides: on T20, five link_pxi_ready_7
# repeaters' pins on a 0.57 um cell edge and a hold buffer's (GRT-0304), after which the repair
# stopped on an edge usage of 65535 (GRT-0228).
pin_access
global_route -start_incremental

# Move the north input chains out from over the keep-out. Placement moves the input flops
# east of it, but their port buffers stay where global placement pulled them, and a buffer
# over the keep-out reaches a flop in the band only around it: the motion word still missed
# setup by 352 ps at global route (T18). Every buffer between a north input port and its
# flops that lies in the keep-out's x span goes 5 um east of it, and its nets route again.
set keepout_x0 ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$keepout_x0 eq "" || [$box dx] > $keepout_x1 - $keepout_x0} {
        lassign [list [$box xMin] [$box xMax]] keepout_x0 keepout_x1
    }
}
if {$keepout_x0 eq ""} {
    error "no keep-out blockage in the database"
}
set margin [ord::microns_to_dbu 5.0]
set die_top [[$block getDieArea] yMax]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"
        || [[[lindex [$bterm getBPins] 0] getBBox] yMax] < $die_top} {
        continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            lappend nets [[$inst findITerm Y] getNet]
            lassign [$inst getLocation] x y
            if {$x >= $keepout_x0 - $margin && $x < $keepout_x1 + $margin} {
                $inst setLocation [expr {$keepout_x1 + $margin}] $y
                incr moved
            }
        }
    }
}
puts "-- $moved north input buffers moved east of the keep-out"
# Keep the wire buffers, as the clock tree stage does. Keep the repair off the link repeaters, which the links stage placed and sized. On T20 the
# repair's incremental route stopped on an edge usage of 65535 (GRT-0228) at (56.4, 6.8) um,
# in the south edge channel that slice 7's pxi_ready repeaters follow, with and without the
# access points found first.
set link_repeaters [get_cells -quiet link_*]
set_dont_touch $link_repeaters
repair_design_test_free -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -repair_tns 100
unset_dont_touch $link_repeaters
puts "-- [llength $link_repeaters] link repeaters kept out of the repair"
join_region $block
detailed_placement -max_displacement {150 100}
check_placement -verbose
global_route -end_incremental -congestion_report_file reports/5_1_congestion_repair.rpt
global_connect

# Count the overflow of the repaired routes
set overflow 0
if {[file exists reports/5_1_congestion_repair.rpt]} {
    set report [open reports/5_1_congestion_repair.rpt]
    foreach line [split [read $report] "\n"] {
        if {[regexp {overflow:([0-9]+)} $line -> count]} {
            incr overflow $count
        }
    }
    close $report
}
estimate_parasitics -global_routing
puts [format "-- repaired: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF, %d slew violations, overflow %d" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast] [sta::max_slew_violation_count] $overflow]

report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > reports/5_1_repair_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> reports/5_1_repair_timing.rpt


# Route with a pinned seed, so that runs repeat. Stop after 5 rounds, so that a route that
# does not converge still ends with its violations listed, within a working session: in run T9
# the count fell from 29,182 after round 0 to 2,064 after round 5 (about 2.5 h on 8 threads)
# and by 6 to 19% a round after that, at about 15 minutes a round.
detailed_route -output_drc reports/5_2_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 5 -or_seed 42 -verbose 1

# Check antennas; the kit's technology LEF states no antenna rules
check_antennas -report_file reports/5_2_antennas.rpt

# Count the router's violations
set markers 0
if {[file exists reports/5_2_route_drc.rpt]} {
    set report [open reports/5_2_route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
}
puts "-- detailed route: $markers violations left"

write_db $::env(TOP_OUTPUT)
