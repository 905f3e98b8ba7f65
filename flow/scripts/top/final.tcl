# Top last ECO, fill and final views

set final_script [file normalize [info script]]
source [file join [file dirname $final_script] setup.tcl]
source $::env(TOP_FINISH)
set block [ord::get_db_block]

# Last ECO on the ECO stage's routed database. That stage repairs timing on the extraction of
# the main route and then routes over a thousand nets again, so the figure that it repaired to
# moves: on T19 its repair read +0.8 ps at SS, and the routed database read -16.5 ps on the
# extraction of this stage (six endpoints, the west link stages' pin_ready of links 0 to 2 and
# line_sync's lookahead), with 3 router markers left after 20 rounds. Here timing is repaired
# on an extraction of that database, made in a session of its own by the extraction stage's
# script (extraction in this session would drop the router's patches from the database), and
# the cells at the markers are padded and legalized with every other unchanged cell locked.

# Extract a routed database in a folder of its own, with the extraction stage's script, so
# that the extraction stage's reports stay as they are. Returns the SPEF.
proc extract_apart {input tag} {
    file mkdir final_rc/reports
    set here [pwd]
    cd final_rc
    set failed [catch {exec env TOP_INPUT=$input TOP_OUTPUT=[pwd]/${tag}_rc.odb \
        openroad -exit -no_init -threads [ord::thread_count] -log ${tag}_rc.log \
        [file join [file dirname $::final_script] rc.tcl] > ${tag}_rc.out 2>@1} result]
    cd $here
    if {$failed || ![file exists final_rc/${tag}_rc.spef]} {
        error "extraction of $input failed: see final_rc/${tag}_rc.log"
    }
    return final_rc/${tag}_rc.spef
}
set eco_spef [extract_apart $::env(TOP_INPUT) eco]

# Time with sign-off's constraints, as the report at the end of this stage
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $eco_spef

# For the repair only, tighten the core_clk input budgets by what flat timing of both netlists
# reads worse than this level's timing with the slice models. The budgets count from the mean
# register arrival, and in flat timing the slices' registers, clocked about 25 ps later than the
# top's own, move that mean: on T19, pxi_valid[2] into its west stage read -42.0 ps flat against
# -16.5 ps here. The scan inputs into the slices read up to 36.9 ps worse again after the layout
# flow's 65 ps (make flat-timing on T19 and S10). The report at the end of this stage reads the
# constraints without these margins.
set chosen [array names ::clock_arrival::chosen core_clk,*]
if {[llength $chosen] != 1} {
    error "the constraints chose [llength $chosen] reference registers for core_clk, against one"
}
set core [list -clock core_clk -reference_pin $::clock_arrival::chosen([lindex $chosen 0])]
set pixel_in [get_ports {pxi_valid[*] pxi_sol[*] pxi_data[*]}]
set motion_in [get_ports {mot_valid mot_data[*]}]
set scan_core_in {}
for {set i 0} {$i < 67} {incr i} {
    lappend scan_core_in [get_ports "scan_in\[$i\]"]
}
set_input_delay {*}$core -max [expr {355 + 30}] $pixel_in
set_input_delay {*}$core -max [expr {400 + 25}] [get_ports {pxo_ready[*]}]
set_input_delay {*}$core -max [expr {450 + 25}] $motion_in
set_input_delay {*}$core -max [expr {[get_property [get_clocks core_clk] period] / 2.0 + 105}] $scan_core_in
puts "-- last ECO margins: [llength $pixel_in] pixel inputs +30 ps, pxo_ready +25 ps, [llength $motion_in] motion inputs +25 ps, [llength $scan_core_in] core scan inputs +105 ps"
puts [format "-- before the last ECO, extracted, with these margins: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Read the ECO route's markers
proc read_markers {file} {
    set boxes {}
    set nets {}
    if {[file exists $file]} {
        set report [open $file]
        set text [read $report]
        close $report
        foreach {all x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
            lappend boxes [list $x0 $y0 $x1 $y1]
        }
        foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
            lappend nets $name
        }
    }
    return [list $boxes [lsort -unique $nets]]
}
proc near_box {inst boxes reach} {
    set box [$inst getBBox]
    foreach marker $boxes {
        lassign $marker x0 y0 x1 y1
        if {[ord::dbu_to_microns [$box xMax]] >= $x0 - $reach && [ord::dbu_to_microns [$box xMin]] <= $x1 + $reach
            && [ord::dbu_to_microns [$box yMax]] >= $y0 - $reach && [ord::dbu_to_microns [$box yMin]] <= $y1 + $reach} {
            return 1
        }
    }
    return 0
}
# The nets of the pins on which the ECO stage's route sessions stopped with DRT-1231 (a pin
# without an access point), from its list. Their wires go too before each route here: on T20
# the ECO stage's first session stopped on u_motion_fe.queue[5][47]/SE, and this stage's first
# route stopped on the same pin.
proc eco_pin_nets {block} {
    set nets {}
    set list [file rootname $::env(TOP_INPUT)]_pins.txt
    if {![file exists $list]} {
        return $nets
    }
    set source [open $list]
    set pins [split [string trim [read $source]] "\n"]
    close $source
    foreach pin $pins {
        if {$pin eq ""} {
            continue
        }
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "no instance for pin $pin of the ECO stage's list"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

lassign [read_markers reports/5_4_eco_drc.rpt] boxes marked

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Mend the slew of each pin over the limit on the extraction. repair_design misses these: it
# models a wire only from its own estimate (EST-0027 here) and judges the driver's slew.
# - Where the driver's own slew is most of it, the driver is sized up within its family.
# - Where the wire makes it, the load gets a buffer on a free row along the routed wire. On T19
#   four loads of repeater nets read 0.41 ns against 0.32 ns with 16 ps at their drivers
#   (TL4); their wires run 36 um down a channel, 114 um on M2 along the south edge channel and
#   38 um up the next. A buffer at the straight midpoint of driver and load, over slice 5,
#   was legalized far from the route and cost 539 ps of setup (T19f).

# Masters of the same function and threshold voltage with a higher drive than the one given,
# weakest first, leaving out the drives that the flow may not use
proc stronger_masters {master} {
    set pattern {^(.+?)x([0-9]+)(f?)(_ASAP7_75t_[A-Z]+)$}
    if {![regexp $pattern [$master getName] all base drive f suffix]} {
        return {}
    }
    set found {}
    foreach other [[$master getLib] getMasters] {
        if {[regexp $pattern [$other getName] all b d ff s] && $b eq $base && $s eq $suffix && $d > $drive
            && ![string match DFFHQx4* [$other getName]]} {
            lappend found [list $d $ff $other]
        }
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 2}]
}

# Size an instance up by one drive; returns the new master's name or an empty string
proc size_up {inst} {
    foreach master [stronger_masters [$inst getMaster]] {
        if {[$inst swapMaster $master]} {
            return [$master getName]
        }
    }
    return ""
}

# Row boxes and block boxes, in database units, to tell a free row site from a slice
proc placeable_boxes {block} {
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set blocks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [list $rows $blocks]
}
proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# The point on a net's routed wire, on a row and off every block, that is nearest to halfway
# between the driver and the load, counted as the larger of its Manhattan distances to the
# two; sampled every micron. Returns {x y distance} in database units, or an empty list.
proc point_along_wire {net driver load boxes} {
    lassign $boxes rows blocks
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    lassign [$driver getAvgXY] found xd yd
    lassign [$load getAvgXY] found xl yl
    set step [ord::microns_to_dbu 1.0]
    set offsets [lmap um {0 -0.5 0.5 -1 1 -2 2 -3 3} {ord::microns_to_dbu $um}]
    set best {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set last {}
            continue
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
            continue
        }
        set point [lrange [$decoder getPoint] 0 1]
        if {[llength $last] == 2} {
            lassign $last x0 y0
            lassign $point x1 y1
            set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            for {set d 0} {$d <= $length} {incr d $step} {
                set x [expr {$x0 + ($length ? ($x1 - $x0) * $d / $length : 0)}]
                set y [expr {$y0 + ($length ? ($y1 - $y0) * $d / $length : 0)}]
                # Rows stop a halo short of a slice, so look up to 3 um across the wire
                foreach offset $offsets {
                    set xo [expr {$x0 == $x1 ? $x + $offset : $x}]
                    set yo [expr {$x0 == $x1 ? $y : $y + $offset}]
                    set far [expr {max(abs($xo - $xd) + abs($yo - $yd), abs($xo - $xl) + abs($yo - $yl))}]
                    if {([llength $best] == 0 || $far < [lindex $best 2]) && [inside $xo $yo $rows] && ![inside $xo $yo $blocks]} {
                        set best [list $xo $yo $far]
                        break
                    }
                }
            }
        }
        set last $point
    }
    return $best
}

# Mend every pin over the slew limit less a margin, at the slow corner. Returns the count of
# sized drivers and of split loads.
proc mend_slew {block tag margin} {
    set boxes [placeable_boxes $block]
    set_max_transition [expr {320 - $margin}] [current_design]
    report_check_types -max_slew -violators > final_rc/${tag}_slew.rpt
    set_max_transition 320 [current_design]
    set report [open final_rc/${tag}_slew.rpt]
    set text [read $report]
    close $report
    set sized [dict create]
    set split 0
    foreach {line name slew} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $text] {
        # The report is in the constraints' unit, ps
        set slew [expr {$slew / 1000.0}]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
            puts [format "-- slew %.3f ns at %s: no driving cell, left as it is" $slew $name]
            continue
        }
        set inst [$driver getInst]
        set own [expr {[get_property [sta::find_pin [$driver getName]] slew_max] / 1000.0}]
        if {$iterm eq $driver || $own >= 0.5 * $slew} {
            if {[dict exists $sized [$inst getName]]} {
                continue
            }
            if {[$inst isFixed]} {
                puts [format "-- slew %.3f ns at %s: its driver %s is fixed, left as it is" $slew $name [$inst getName]]
                continue
            }
            set old [[$inst getMaster] getName]
            set new [size_up $inst]
            dict set sized [$inst getName] $new
            puts [format "-- slew %.3f ns at %s, %.3f ns at its driver: %s sized from %s to %s" $slew $name $own [$inst getName] $old \
                [expr {$new eq "" ? "nothing, none stronger" : $new}]]
            continue
        }
        set point [point_along_wire $net $driver $iterm $boxes]
        if {![llength $point]} {
            puts [format "-- slew %.3f ns at %s: no free row along its wire, left as it is" $slew $name]
            continue
        }
        lassign $point x y far
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        incr split
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $pin] -location [list $x $y] \
            -buffer_name slew_split_${tag}_$split -net_name slew_net_${tag}_$split
        puts [format "-- slew %.3f ns at %s, %.3f ns at its driver %s: split on its wire at (%.2f, %.2f) um, %.1f um from either end at most" \
            $slew $name $own [$inst getName] $x $y [ord::dbu_to_microns $far]]
    }
    return [list [dict size $sized] $split]
}

# Size up the driver of each clock net whose registers' clock pins read over the given slew at
# the slow corner. Sign-off's limit is 60 ps at the typical corner; on T19e the pins at 61.96
# ps there read 70.9 ps at the slow corner, after the spot's padding had moved their flops.
proc mend_clock_slew {block limit} {
    set sized 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set worst 0.0
        set driver ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$master isSequential] && ![$master isBlock]} {
                set worst [expr {max($worst, [get_property [sta::find_pin [$iterm getName]] slew_max])}]
            }
        }
        if {$worst <= $limit || $driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set old [[$inst getMaster] getName]
        # The slice clock trunk is laid and balanced by hand
        if {[$inst isFixed] || [[$inst getMaster] isBlock] || [string match clk_slice_* [$inst getName]]} {
            puts [format "-- clock slew %.1f ps on %s: its driver %s is fixed, left as it is" $worst [$net getName] [$inst getName]]
            continue
        }
        set new [size_up $inst]
        puts [format "-- clock slew %.1f ps on %s: %s sized from %s to %s" $worst [$net getName] [$inst getName] $old \
            [expr {$new eq "" ? "nothing, none stronger" : $new}]]
        if {$new ne ""} {
            incr sized
        }
    }
    return $sized
}

# Repair slew, setup with 10 ps of margin, and hold, keeping every buffer
lassign [mend_slew $block eco 0.010] sized split
puts "-- slew over 0.31 ns: $sized drivers sized, $split loads split"
repair_design_test_free -slew_margin 10 -cap_margin 10
# No buffering in the setup repair: the ECO stage's global routes miss pins of some nets that
# its legalizer moved, and rebuffering stopped on one (RSZ-0074 at _45621_/Y, T19)
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning -repair_tns 100
repair_timing -hold -hold_margin 8 -skip_buffer_removal -max_buffer_percent 5
puts [format "-- last ECO, repaired: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Pad the cells within 1 um of a marker by four sites a side, and legalize them with the new
# and resized cells, every other cell locked. On T19's three markers this moved 29 cells by
# up to 7.8 um (trial on the ECO stage's database).
set spot {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    if {[$master getType] eq "CORE" && [near_box $inst $boxes 1.0]} {
        lappend spot $inst
    } elseif {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [$master getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set padded [lmap inst $spot {sta::find_instance [$inst getName]}]
if {[llength $padded]} {
    set_placement_padding -instances $padded -left 4 -right 4
}
join_region $block
detailed_placement -max_displacement {150 100}
if {[llength $padded]} {
    set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route again the nets of every new, resized or moved cell and of the markers
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name $marked {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
    }
}
foreach net [eco_pin_nets $block] {
    dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "-- last ECO: [llength $boxes] markers, [llength $spot] cells padded, $changed cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file reports/6_eco_congestion.rpt
global_connect
detailed_route -output_drc reports/6_eco_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 20 -or_seed 42 -verbose 1
puts "-- last ECO route: [llength [lindex [read_markers reports/6_eco_drc.rpt] 0]] violations left"

# Time the routed result again and repair what the spread and the new routes cost, by sizing,
# for one round: on T19e the route was clean, and the final report then read -49.8 ps at SS
# on u_kernel_sel.yaw_term[7][7], behind an AO21x1 that drove 18 fF at 285 ps after the spread.
write_db final_rc/routed.odb
read_spef [extract_apart [file normalize final_rc/routed.odb] routed]
puts [format "-- last ECO routed, extracted, with the margins: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
puts "-- clock slew over 64 ps at the slow corner: [mend_clock_slew $block 64.0] drivers sized"
lassign [mend_slew $block routed 0.010] sized split
puts "-- slew over 0.31 ns: $sized drivers sized, $split loads split"
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -skip_buffering -skip_gate_cloning -repair_tns 100
repair_timing -hold -hold_margin 8 -skip_buffer_removal -max_buffer_percent 5
puts [format "-- second pass, repaired: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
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
set nets [dict create]
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        continue
    }
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [eco_pin_nets $block] {
    dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "-- second pass: $changed cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file reports/6_eco_congestion_2.rpt
global_connect
detailed_route -output_drc reports/6_eco_drc_2.rpt -drc_report_iter_step 1 \
    -droute_end_iter 20 -or_seed 42 -verbose 1
check_antennas -report_file reports/6_eco_antennas.rpt
puts "-- second pass route: [llength [lindex [read_markers reports/6_eco_drc_2.rpt] 0]] violations left"

# Fence the edges of the hardened blocks at the markers that lie against them. On T21 the ECO
# stage's route left three M4 spacing markers at u_slice_2's west edge: the motion nets ran down
# the last M5 track before the slice (x = 258.204 um), and their vias' M4 pads came within 61 nm
# of the slice's M4 obstruction. A strip of 0.2 um on the marker's layer outside the block's
# edge, 0.5 um past the marker on either side, keeps the next route's vias off that track there.
proc fence_block_edges {block report} {
    set count 0
    if {![file exists $report]} {
        return $count
    }
    set source [open $report]
    set text [read $source]
    close $source
    set tech [[ord::get_db] getTech]
    set pattern {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)}
    foreach {all srcs x0 y0 x1 y1 layer_name} [regexp -all -inline $pattern $text] {
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            continue
        }
        foreach {all name} [regexp -all -inline {inst:(\S+)} $srcs] {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
                continue
            }
            set box [$inst getBBox]
            set bx0 [ord::dbu_to_microns [$box xMin]]
            set by0 [ord::dbu_to_microns [$box yMin]]
            set bx1 [ord::dbu_to_microns [$box xMax]]
            set by1 [ord::dbu_to_microns [$box yMax]]
            if {$x1 <= $bx0 + 0.01} {
                set strip [list [expr {$bx0 - 0.2}] [expr {$y0 - 0.5}] $bx0 [expr {$y1 + 0.5}]]
            } elseif {$x0 >= $bx1 - 0.01} {
                set strip [list $bx1 [expr {$y0 - 0.5}] [expr {$bx1 + 0.2}] [expr {$y1 + 0.5}]]
            } elseif {$y1 <= $by0 + 0.01} {
                set strip [list [expr {$x0 - 0.5}] [expr {$by0 - 0.2}] [expr {$x1 + 0.5}] $by0]
            } elseif {$y0 >= $by1 - 0.01} {
                set strip [list [expr {$x0 - 0.5}] $by1 [expr {$x1 + 0.5}] [expr {$by1 + 0.2}]]
            } else {
                continue
            }
            lassign [lmap value $strip {ord::microns_to_dbu $value}] sx0 sy0 sx1 sy1
            odb::dbObstruction_create $block $layer $sx0 $sy0 $sx1 $sy1
            incr count
        }
    }
    return $count
}

# Mend the markers that the second pass left, in up to two rounds. On T20 it left two M4
# spacing markers between net11147 and u_slice_2's west edge: the net's driver, wire11147, stood
# 0.4 um from the slice, and no cell stood within 1 um of the markers, so the padding above
# moved nothing. Here the cells within 1 um of a marker and the cells on a marker's nets within
# 10 um of it are padded by four sites a side and legalized with every other cell locked, and
# the nets of the moved cells and the markers' nets are routed again.
set report reports/6_eco_drc_2.rpt
for {set round 1} {$round <= 2} {incr round} {
    lassign [read_markers $report] boxes marked
    if {![llength $boxes]} {
        break
    }
    set marked_nets {}
    foreach name $marked {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend marked_nets $net
        }
    }
    set near {}
    foreach net $marked_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$inst getMaster] getType] eq "CORE" && [near_box $inst $boxes 10.0]} {
                dict set near [$inst getName] 1
            }
        }
    }
    global_route -start_incremental
    set before [dict create]
    set spot {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        dict set before $name [list [$master getName] [$inst getLocation]]
        if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        if {[$master getType] eq "CORE" && ([near_box $inst $boxes 1.0] || [dict exists $near $name])} {
            lappend spot $inst
        } else {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set padded [lmap inst $spot {sta::find_instance [$inst getName]}]
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 4 -right 4
    }
    detailed_placement -max_displacement {150 100}
    if {[llength $padded]} {
        set_placement_padding -instances $padded -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set nets [dict create]
    set moved 0
    foreach inst [$block getInsts] {
        if {[dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
                dict set nets [$net getName] $net
            }
        }
    }
    foreach net $marked_nets {
        dict set nets [$net getName] $net
    }
    foreach net [dict values $nets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set fenced [fence_block_edges $block $report]
    puts "-- marker mend $round: [llength $boxes] markers, [llength $spot] cells padded, $moved moved, $fenced block edges fenced, [dict size $nets] nets to route again"
    global_route -end_incremental -allow_congestion -congestion_report_file reports/6_eco_congestion_mend_$round.rpt
    global_connect
    set report reports/6_eco_drc_mend_$round.rpt
    detailed_route -output_drc $report -drc_report_iter_step 1 \
        -droute_end_iter 20 -or_seed 42 -verbose 1
    puts "-- marker mend $round route: [llength [lindex [read_markers $report] 0]] violations left"
}

# Fill the empty sites, decaps first
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the database, DEF and netlist before extraction
source [file join [file dirname $final_script] write_final.tcl]
write_final $::env(TOP_OUTPUT)
set final [file rootname $::env(TOP_OUTPUT)]

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
read_spef $final.spef

# Report timing on the extracted parasitics, with sign-off's budgets again
set_input_delay {*}$core -max 355 $pixel_in
set_input_delay {*}$core -max 400 [get_ports {pxo_ready[*]}]
set_input_delay {*}$core -max 450 $motion_in
set_input_delay {*}$core -max [expr {[get_property [get_clocks core_clk] period] / 2.0}] $scan_core_in
puts [format "-- final, extracted: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > reports/6_final_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> reports/6_final_timing.rpt
report_design_area

# Last setup misses by threshold voltage, in two sessions of its own (speed.tcl)
foreach step {choose apply} {
    set failed [catch {exec env TOP_SPEED=$step TOP_INPUT=$::env(TOP_OUTPUT) openroad -exit -no_init -threads [ord::thread_count] \
        -log logs/6_speed_$step.log [file join [file dirname $final_script] speed.tcl] > logs/6_speed_$step.out 2>@1} result]
    if {$failed} {
        error "speed.tcl ($step) failed: see logs/6_speed_$step.log"
    }
}
puts [exec grep -h "^-- " logs/6_speed_choose.log logs/6_speed_apply.log]

