# Top clock tree

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set ::env(DCR_LAYOUT_FLOW) 1
read_sdc $::env(TOP_SDC)
set_routing_layers -signal M2-M7 -clock M4-M7

# Read the slice's mean register arrival behind its clock pin, at SS
set source [open $::env(TOP_SLICE_VIEWS)/dcr_slice_ss.latency]
set slice_latency [string trim [read $source]]
close $source
puts "-- slice mean register arrival behind its clock pin: $slice_latency ps at SS"
set source [open $::env(TOP_SLICE_VIEWS)/dcr_slice_ff.latency]
set slice_latency_fast [string trim [read $source]]
close $source

# Split the core_clk port net into a trunk for the eight slice clock pins and a root for
# the top's own registers, so that each gets a tree of its own and the two can be balanced
set port_net [[$block findBTerm core_clk] getNet]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set port_y [expr {[$port_box yMin] - 2000}]
set slice_net [odb::dbNet_create $block core_clk_slices]
set register_net [odb::dbNet_create $block core_clk_registers]
$slice_net setSigType CLOCK
$register_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] getName] eq "dcr_slice"} {
        $iterm connect $slice_net
    } else {
        $iterm connect $register_net
    }
}

# Give each link stage region a root of its own. The stages sit at the die edges with no
# clock gate, and on one tree with the hub's gated registers they came up to 480 ps early
# (run T12). The tree builder also clones a root for every fenced region that it serves, and a
# clone taken straight from the port skips any delay added at the root, so one root serves
# one region.
set link_iterms [dict create]
foreach iterm [$register_net getITerms] {
    set inst [$iterm getInst]
    if {[string match g_link* [$inst getName]]} {
        set group [$inst getGroup]
        if {$group eq "NULL"} {
            error "link stage register [$inst getName] is in no region"
        }
        dict lappend link_iterms [$group getName] $iterm
    }
}
set root_master [$db findMaster BUFx12_ASAP7_75t_L]
set roots [list clk_slice_root $slice_net clk_register_root $register_net]
set link_roots {}
set link_count 0
dict for {group iterms} $link_iterms {
    set net [odb::dbNet_create $block core_clk_$group]
    $net setSigType CLOCK
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend roots clk_root_$group $net
    lappend link_roots $group
    incr link_count [llength $iterms]
}
puts "-- $link_count link stage registers on [llength $link_roots] roots of their own"

foreach {name net} $roots {
    set buffer [odb::dbInst_create $block $root_master $name]
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $port_x $port_y
    $buffer setPlacementStatus PLACED
}

# Feed each link stage root through a trunk of repeaters laid by hand from the port: along
# the north edge, then along the die edge to its region. The stages sit up to 580 um from the
# port. Fed by a bare wire that long, whose delay does not scale with the corner as the
# buffers' delay does, the link stages came 20 to 60 ps later than the hub registers at FF
# once balanced at SS, and hold repair put 1,300 buffers at the west pins (trial T13).
proc link_trunk {block group input x0 y0 step} {
    # End at the centre of the region's largest box
    set area -1
    foreach box [[$block findRegion $group] getBoundaries] {
        set size [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
        if {$size > $area} {
            set area $size
            set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
            set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set dx [expr {$x1 - $x0}]
    set dy [expr {$y1 - $y0}]
    set length [expr {abs($dx) + abs($dy)}]
    set stages [expr {int($length / $step)}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$length * $stage / ($stages + 1.0)}]
        if {$distance <= abs($dx)} {
            set x [expr {$x0 + ($dx < 0 ? -$distance : $distance)}]
            set y $y0
        } else {
            set x $x1
            set y [expr {$y0 + ($dy < 0 ? -1 : 1) * ($distance - abs($dx))}]
        }
        set net [clock_buffer clk_link_trunk_${group}_$stage $net $x $y]
    }
    return [list $net $x1 $y1 $stages]
}

# Drive the slice pins from a trunk laid by hand: down the middle channel from the port to
# the centre of the band, then along the band in mirrored branches to one buffer a column,
# which drives that column's north and south slices. Equal branches give equal arrivals.
proc clock_buffer {name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::root_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    if {[string match clk_slice_* $name]} {
        dict set ::trunk_targets $name [list [expr {int($x)}] [expr {int($y)}]]
    }
    return $output
}
set trunk_targets [dict create]
set centre_x [expr {([[[$block findInst u_slice_1] getBBox] xMax] + [[[$block findInst u_slice_2] getBBox] xMin]) / 2}]
set band_y [expr {([[[$block findInst u_slice_0] getBBox] yMin] + [[[$block findInst u_slice_4] getBBox] yMax]) / 2}]
set columns {}
for {set column 0} {$column < 4} {incr column} {
    set north [[[$block findInst u_slice_$column] findITerm core_clk] getBBox]
    set south [[[$block findInst u_slice_[expr {$column + 4}]] findITerm core_clk] getBBox]
    lappend columns [expr {([$north xMin] + [$north xMax] + [$south xMin] + [$south xMax]) / 4}]
}
set step 60000
set net [[$block findInst clk_slice_root] findITerm Y]
set net [$net getNet]
set trunk_stages [expr {int(($port_y - $band_y) / $step)}]
for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set net [clock_buffer clk_slice_trunk_$stage $net $centre_x [expr {$port_y - ($port_y - $band_y) * $stage / ($trunk_stages + 1.0)}]]
}
set centre_net [clock_buffer clk_slice_centre $net $centre_x $band_y]
foreach side {west east} pair {{0 1} {2 3}} {
    set pair_x [expr {([lindex $columns [lindex $pair 0]] + [lindex $columns [lindex $pair 1]]) / 2.0}]
    set middle_net [clock_buffer clk_slice_${side}_middle $centre_net [expr {($centre_x + $pair_x) / 2.0}] $band_y]
    set pair_net [clock_buffer clk_slice_${side}_pair $middle_net $pair_x $band_y]
    foreach column $pair {
        set column_net [clock_buffer clk_slice_column_$column $pair_net [lindex $columns $column] $band_y]
        foreach slice [list $column [expr {$column + 4}]] {
            set iterm [[$block findInst u_slice_$slice] findITerm core_clk]
            $iterm disconnect
            $iterm connect $column_net
        }
    }
}
foreach group $link_roots {
    set root [$block findInst clk_root_$group]
    lassign [link_trunk $block $group $port_net $port_x $port_y $step] net x y stages
    set input [$root findITerm A]
    $input disconnect
    $input connect $net
    $root setLocation [expr {int($x)}] [expr {int($y)}]
    puts "-- $group root fed by $stages trunk repeaters"
}

# Put the band's trunk buffers in the top logic region. Left outside the exclusive region, the
# legalizer moved the middle and column buffers of columns 1 and 2 by 57 um into the channel
# mouths, which added 114 um to column 1's branch: its slices were clocked about 90 ps after
# column 3's at SS (layout T22).
set region [$block findRegion top_logic]
set fence [lindex [$region getBoundaries] 0]
foreach name [dict keys $trunk_targets] {
    lassign [dict get $trunk_targets $name] x y
    if {$x >= [$fence xMin] && $x < [$fence xMax] && $y >= [$fence yMin] && $y < [$fence yMax]} {
        [lindex [$region getGroups] 0] addInst [$block findInst $name]
    }
}
join_region $block
detailed_placement -max_displacement {150 100}

# Stop if a slice trunk buffer was legalized far from its place, since the branches would
# then differ in length
set trunk_limit 5.0
set trunk_worst 0.0
foreach name [dict keys $trunk_targets] {
    lassign [dict get $trunk_targets $name] x y
    lassign [[$block findInst $name] getLocation] placed_x placed_y
    set moved [ord::dbu_to_microns [expr {abs($placed_x - $x) + abs($placed_y - $y)}]]
    set trunk_worst [expr {max($trunk_worst, $moved)}]
    if {$moved > $trunk_limit} {
        puts [format "-- %s legalized %.1f um from its place" $name $moved]
    }
}
puts [format "-- slice clock trunk: %d buffers, the farthest %.1f um from its place" [dict size $trunk_targets] $trunk_worst]
if {$trunk_worst > $trunk_limit} {
    error [format "a slice clock trunk buffer was legalized %.1f um from its place, more than %.1f um" $trunk_worst $trunk_limit]
}

# Build the trees of the top's registers and of ahb_clk from LVT buffers
set ahb_net [[$block findBTerm ahb_clk] getNet]
set tree_nets [list core_clk_registers [$ahb_net getName]]
foreach group $link_roots {
    lappend tree_nets core_clk_$group
}
clock_tree_synthesis -clk_nets $tree_nets \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 60 \
    -repair_clock_nets

# Give clock sinks far from their leaf buffer a buffer of their own. The tree builder left the
# three ahb_clk reset synchronizer flops 84 um from their leaf, among 20 bridge registers, and
# their clock slew was 107 ps at TT against 60 (run TL3a, layout T17).
set far_limit 45000
set far_master [$db findMaster BUFx4_ASAP7_75t_L]
set far_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match clkbuf_leaf_* [$driver getName]]} {
        continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $far_limit} {
                lappend far $iterm
            }
        }
    }
    if {![llength $far]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set name "clkbuf_far_${far_count}"
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block $far_master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $buffer setPlacementStatus PLACED
    puts [format "-- %s: %d sinks of %s more than %.0f um from its leaf buffer" $name [llength $far] \
        [$net getName] [expr {$far_limit / 1000.0}]]
    incr far_count
}
puts "-- $far_count far sink buffers"
set_propagated_clock [all_clocks]
join_region $block
detailed_placement -max_displacement {150 100}
estimate_parasitics -placement

# Measure the mean arrival at the slice clock pins and at the top's registers
proc slice_pin_arrival {{corner slow}} {
    sta::worst_slack_cmd max
    set total 0.0
    set count 0
    foreach pin [get_pins u_slice_*/core_clk] {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set total [expr {$total + [dict get $arrivals core_clk $corner]}]
        incr count
    }
    return [expr {[sta::time_sta_ui [expr {$total / $count}]]}]
}
proc group_arrival {pins {corner slow}} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
        set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        set total [expr {$total + [dict get $arrivals core_clk $corner]}]
    }
    return [expr {[sta::time_sta_ui [expr {$total / [llength $pins]}]]}]
}
set link_pins {}
set link_pins_by_group [dict create]
dict for {group iterms} $link_iterms {
    foreach iterm $iterms {
        set pattern [string map {\\[ ? \\] ? [ ? ] ?} [[$iterm getInst] getName]]
        set pin [get_pins -quiet "$pattern/CLK"]
        if {[llength $pin] != 1} {
            error "found [llength $pin] clock pins for [[$iterm getInst] getName]"
        }
        dict lappend link_pins_by_group $group $pin
        lappend link_pins $pin
    }
}
set hub_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
    set name [get_full_name $pin]
    if {![string match g_link* $name] && ![string match u_slice_* $name]} {
        lappend hub_pins $pin
    }
}
puts "-- [llength $hub_pins] top registers and [llength $link_pins] link stage registers on core_clk"
proc register_arrival {} {
    return [group_arrival $::hub_pins]
}
set pin_arrival [slice_pin_arrival]
set register_arrival [register_arrival]
puts [format "-- after the tree: slice pins %.1f ps, slice registers %.1f ps, top registers %.1f ps at SS" \
    $pin_arrival [expr {$pin_arrival + $slice_latency}] $register_arrival]

# Delay the earlier side's root with a chain of buffers until both sides' registers meet.
# One buffer is timed first, and the rest of the chain follows from its delay. Each chain
# buffer goes on the free sites nearest its root, so that arrivals are read on legal places
# and the die is legalized once at the end. Legalizing after every call took about a minute a
# call, 29 minutes in all (run T12), and buffers stacked on the root for a single legalization
# pushed the region's clock cells aside and came out up to 12 ps later than read (trial T13).
set chain_master [$db findMaster BUFx4_ASAP7_75t_L]
set added 0

# Find the free site nearest a point for a cell of the given width, in dbu
proc free_site {block x y width} {
    set reach 20000
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach
            || [$box yMax] < $y - $reach || [$box yMin] > $y + $reach} {
            continue
        }
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) > $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} {
            continue
        }
        set site [[$row getSite] getWidth]
        set used [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
        set start [expr {[$box xMin] + (max($x - $reach, [$box xMin]) - [$box xMin]) / $site * $site}]
        set stop [expr {min($x + $reach, [$box xMax]) - $width}]
        for {set left $start} {$left <= $stop} {incr left $site} {
            set cost [expr {abs($left - $x) + abs([$box yMin] - $y)}]
            if {[llength $best] && $cost >= [lindex $best 0]} {
                continue
            }
            set free 1
            foreach span $used {
                if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $cost $left [$box yMin] [$row getOrient]]
            }
        }
    }
    if {![llength $best]} {
        error "no free site within [expr {$reach / 1000}] um of ([expr {$x / 1000.0}], [expr {$y / 1000.0}])"
    }
    return [lrange $best 1 end]
}

proc add_delay {block root count} {
    global added chain_master
    set root_inst [$block findInst $root]
    lassign [$root_inst getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
        set input [$root_inst findITerm A]
        set feed [$input getNet]
        set stage_net [odb::dbNet_create $block "${root}_delay_${added}_net"]
        $stage_net setSigType CLOCK
        set stage [odb::dbInst_create $block $chain_master "${root}_delay_$added"]
        [$stage findITerm A] connect $feed
        $input disconnect
        $input connect $stage_net
        [$stage findITerm Y] connect $stage_net
        lassign [free_site $block $x $y [$chain_master getWidth]] site_x site_y orient
        $stage setOrient $orient
        $stage setLocation $site_x $site_y
        $stage setPlacementStatus PLACED
        incr added
    }
    estimate_parasitics -placement
}
set gap [expr {$pin_arrival + $slice_latency - $register_arrival}]
for {set round 0} {$round < 4 && abs($gap) > 6.0} {incr round} {
    set root [expr {$gap > 0 ? "clk_register_root" : "clk_slice_root"}]
    set before $gap
    add_delay $block $root 1
    set pin_arrival [slice_pin_arrival]
    set register_arrival [register_arrival]
    set gap [expr {$pin_arrival + $slice_latency - $register_arrival}]
    set step [expr {abs($before - $gap)}]
    if {$step < 1.0} {
        error "a delay buffer moved the balance by only $step ps"
    }
    set more [expr {int(round(abs($gap) / $step))}]
    if {$added + $more > 40} {
        error [format "a gap of %.1f ps needs %d delay buffers: the slice views do not look like a routed slice" $gap [expr {$added + $more}]]
    }
    if {$more > 0 && ($gap > 0) == ($before > 0)} {
        add_delay $block $root $more
        set pin_arrival [slice_pin_arrival]
        set register_arrival [register_arrival]
        set gap [expr {$pin_arrival + $slice_latency - $register_arrival}]
    }
    puts [format "-- balance round %d: %d delay buffers, gap %.1f ps" $round $added $gap]
}
puts [format "-- balanced with %d delay buffers: slice registers %.1f ps, top registers %.1f ps at SS, gap %.1f ps" \
    $added [expr {$pin_arrival + $slice_latency}] $register_arrival $gap]

# Delay each link stage root until its registers stand midway between the slice registers and
# the top registers. A stage times its pins against the top's mean arrival and its slice port
# as a register path. Balanced to the slice registers and up to 16 ps past them, the south pxi
# stages took three hold buffers at the pins' registers, which also sit on the path from the
# far slice's pxi_ready (run T16). A chain stops within half a delay buffer of the target.
set target [expr {($pin_arrival + $slice_latency + $register_arrival) / 2.0}]
dict for {group pins} $link_pins_by_group {
    set root clk_root_$group
    set link_arrival [group_arrival $pins]
    set before_links $added
    for {set round 0} {$round < 4 && $target - $link_arrival > 12.0} {incr round} {
        set start $link_arrival
        add_delay $block $root 1
        set link_arrival [group_arrival $pins]
        set step [expr {$link_arrival - $start}]
        if {$step < 1.0} {
            error "a delay buffer moved $group by only $step ps"
        }
        set more [expr {int(($target - $link_arrival) / $step)}]

        # The link stages sit a whole tree's depth nearer the port than the slice
        # registers, so their chains are longer than the main one.
        if {$added - $before_links + $more > 64} {
            error [format "%s needs %d delay buffers to reach %.1f ps" $group [expr {$added - $before_links + $more}] $target]
        }
        if {$more > 0} {
            add_delay $block $root $more
            set link_arrival [group_arrival $pins]
        }
    }
    puts [format "-- %s balanced with %d delay buffers: %.1f ps against %.1f ps at SS" \
        $group [expr {$added - $before_links}] $link_arrival $target]
}

# Legalize the delay chains and measure the balance again
join_region $block
detailed_placement -max_displacement {150 100}
estimate_parasitics -placement
set pin_arrival [slice_pin_arrival]
puts [format "-- legalized: slice registers %.1f ps, top registers %.1f ps at SS" \
    [expr {$pin_arrival + $slice_latency}] [register_arrival]]
dict for {group pins} $link_pins_by_group {
    puts [format "-- legalized: %s %.1f ps at SS" $group [group_arrival $pins]]
}
puts [format "-- at FF: slice registers %.1f ps, top registers %.1f ps" \
    [expr {[slice_pin_arrival fast] + $slice_latency_fast}] [group_arrival $hub_pins fast]]
dict for {group pins} $link_pins_by_group {
    puts [format "-- at FF: %s %.1f ps" $group [group_arrival $pins fast]]
}

# Read the port budgets again against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "-- before repair: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_clock_skew -setup -corner slow > reports/4_cts_skew.rpt
report_clock_skew -hold -corner fast >> reports/4_cts_skew.rpt

# Repair setup, then hold. Keep the wire buffers that placement put on every wire over 80 um:
# on T20 this repair removed them from the nets into the slices' scan_in pins (longest such
# wire 110 um after placement, 209 um after this stage), and flat timing's worst path then ran
# over 162 um of one such wire (scan_in[21] into u_slice_2, -23.3 ps at SS).
repair_design_test_free -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
join_region $block
detailed_placement -max_displacement {150 100}
check_placement -verbose
global_connect

# Report
estimate_parasitics -placement
puts [format "-- clock tree stage: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > reports/4_cts_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> reports/4_cts_timing.rpt
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> reports/4_cts_timing.rpt
report_design_area

write_db $::env(TOP_OUTPUT)
