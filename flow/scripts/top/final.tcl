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
lassign [read_markers reports/5_4_eco_drc.rpt] boxes marked

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Split each net whose load slew passes the limit on the extraction with a buffer halfway
# from its driver to that load. repair_design misses these: it models a wire only from its
# own estimate (EST-0027 here) and judges the driver's slew. On T19 four loads of 115 um nets
# between the ECO stage's repair buffers read 0.41 ns against 0.32 ns (TL4), with 16 ps at
# their drivers.
proc split_slow_loads {block tag} {
    report_check_types -max_slew -violators > final_rc/${tag}_slew.rpt
    set report [open final_rc/${tag}_slew.rpt]
    set text [read $report]
    close $report
    set split 0
    foreach {line name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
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
        if {$driver eq ""} {
            puts "-- slew at $name: no driving cell, left as it is"
            continue
        }
        lassign [$driver getAvgXY] found x0 y0
        lassign [$iterm getAvgXY] found x1 y1
        set x [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
        set y [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
        incr split
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_R -load_pins [list $pin] -location [list $x $y] \
            -buffer_name slew_split_${tag}_$split -net_name slew_split_${tag}_$split
        puts [format "-- slew at %s split halfway from %s, at (%.2f, %.2f) um" $name [[$driver getInst] getName] $x $y]
    }
    return $split
}

# Repair slew, setup with 10 ps of margin, and hold, keeping every buffer
puts "-- [split_slow_loads $block eco] loads over the slew limit split"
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
puts "-- [split_slow_loads $block routed] loads over the slew limit split"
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

# Fill the empty sites, decaps first
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Write the database, DEF and netlist before extraction
write_db $::env(TOP_OUTPUT)
set final [file rootname $::env(TOP_OUTPUT)]
write_def $final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP} || [string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $final.v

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
