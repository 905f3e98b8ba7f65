# Top clock-pin slew mend on the final stage's routed database
#
# The final stage sizes up the driver of a clock net whose register clock pins read over 64 ps
# at the slow corner, but a driver's size does not help where the wire makes the slew. On T24
# the tree builder hung u_ahb_rst_sync.stage[0] straight on the first-level net
# clknet_1_0__leaf_ahb_clk, 73 um west of its driver and of the net's other nine sinks, the
# leaf buffers. The clock tree stage's far-sink rule looks only at nets that a leaf buffer
# drives, so it passed over that net. The final stage sized the driver from BUFx8 to BUFx10,
# and sign-off still read 98.95 ps at TT on the pin against its limit of 60 (run TL8).
#
# Here each register clock pin over the limit gets a buffer of its own beside it, fed from its
# net. The buffer is legalized with every other cell locked, the two nets are routed again,
# and the database, DEF, netlist and SPEF are written as the final stage writes them. The
# stage stops when a pin still reads over the limit or the route leaves a marker. On a layout
# with no pin over the limit it writes the final stage's database again unchanged.
#
# First, the paths into the slices' core_rst_n pins get faster threshold-voltage flavours of
# their cells until each pin has a margin of reset_margin over the slice timing models. The
# models give that pin a scalar setup time, taken with an ideal input transition, while the
# top's reset net reaches the far slices with a slew of about 110 ps at SS: flat timing of
# T27 read -43.0 ps at u_slice_7's bank BIST flags behind that pin, where the models read
# +11.8 ps, a difference of 54.8 ps. A flavour swap shares the cell's footprint and pins, so
# it needs no new wire, and the input's SPEF still holds every net.

set mend_script [file normalize [info script]]
source [file join [file dirname $mend_script] setup.tcl]
source $::env(TOP_FINISH)
source [file join [file dirname $mend_script] write_final.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# Sign-off's limit is 60 ps at TT; the flow reads the slow corner, as the final stage does
set slew_limit 64.0
set mend_master [$db findMaster BUFx4_ASAP7_75t_L]

proc time_final {} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}
time_final
read_spef [file rootname $::env(TOP_INPUT)].spef

# Register clock pins over the limit, as {net iterm slew} triples
proc clock_pins_over {block limit} {
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
                set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
                if {$slew > $limit} {
                    lappend over [list $net $iterm $slew]
                }
            }
        }
    }
    return $over
}

# Faster flavours on the paths into the slices' reset pins
set reset_margin 65.0
set reset_hold_margin 5.0
set reset_pins [get_pins u_slice_*/core_rst_n]
if {[llength $reset_pins] != 8} {
    error "found [llength $reset_pins] slice core_rst_n pins, against 8"
}
proc faster_twin {name} {
    if {[string match *_ASAP7_75t_R $name]} {
        return [string range $name 0 end-1]L
    }
    if {[string match *_ASAP7_75t_L $name]} {
        return [string range $name 0 end-1]SL
    }
    return ""
}
proc worst_reset_slack {pins} {
    set worst 1e9
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
proc cell_hold_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -quiet -of_objects $cell] {
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}
puts [format "-- slice reset pins: worst setup slack %.1f ps at SS, margin %.1f ps" [worst_reset_slack $reset_pins] $reset_margin]
set reset_swaps 0
for {set round 1} {$round <= 3} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -to $reset_pins -group_path_count 100 \
        -endpoint_path_count 1 -slack_max $reset_margin]
    if {![llength $ends]} {
        break
    }
    set cells [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[llength [get_ports -quiet [get_full_name $pin]]]} {
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1} {
                continue
            }
            set inst [sta::sta_to_db_inst $cell]
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set clock 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                    set clock 1
                }
            }
            if {$clock} {
                continue
            }
            set name [get_property $cell ref_name]
            set twin [faster_twin $name]
            if {$twin ne "" && [get_lib_cells -quiet */$twin] ne ""} {
                dict set cells [get_full_name $cell] [list $cell $name $twin]
            }
        }
    }
    if {![dict size $cells]} {
        puts "-- reset round $round: [llength $ends] pins under the margin and no cell left to swap"
        break
    }
    dict for {key item} $cells {
        lassign $item cell name twin
        replace_cell $cell $twin
    }
    # A swapped cell loses the annotation of its nets: read the parasitics again
    read_spef [file rootname $::env(TOP_INPUT)].spef
    set restored 0
    dict for {key item} $cells {
        lassign $item cell name twin
        if {[cell_hold_slack $cell] < $reset_hold_margin} {
            replace_cell $cell $name
            incr restored
        } else {
            puts "-- reset swap: $key $name to $twin"
            incr reset_swaps
        }
    }
    if {$restored} {
        read_spef [file rootname $::env(TOP_INPUT)].spef
    }
    puts [format "-- reset round %d: %d cells swapped, %d put back for hold; worst slice reset pin %.1f ps at SS, hold WNS %.1f ps at FF" \
        $round [dict size $cells] $restored [worst_reset_slack $reset_pins] [sta::worst_slack -min -corner fast]]
}
puts [format "-- slice reset pins: %d swaps kept, worst setup slack %.1f ps at SS against the margin of %.1f ps" \
    $reset_swaps [worst_reset_slack $reset_pins] $reset_margin]

set over [clock_pins_over $block $slew_limit]
puts "-- register clock pins over $slew_limit ps at the slow corner: [llength $over]"
if {![llength $over]} {
    write_final $::env(TOP_OUTPUT)
    file copy -force [file rootname $::env(TOP_INPUT)].spef [file rootname $::env(TOP_OUTPUT)].spef
    puts "-- nothing to mend: the final stage's database written again"
    return
}

# A buffer for each pin, beside it
global_route -start_incremental
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set count 0
foreach entry $over {
    lassign $entry net iterm slew
    set sink [$iterm getInst]
    set name clkbuf_mend_$count
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    set buffer [odb::dbInst_create $block $mend_master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm disconnect
    $iterm connect $output
    lassign [$sink getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "-- %s: clock pin %s read %.1f ps on %s; buffer placed at (%.3f, %.3f) um" $name [$iterm getName] \
        $slew [$net getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    incr count
}

# Legalize the new buffers with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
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

# Route the nets of the new and moved cells again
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
puts "-- clock mend: $count buffers, $changed cells new or moved, [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file reports/6_mend_congestion.rpt
global_connect
detailed_route -output_drc reports/6_mend_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 20 -or_seed 42 -verbose 1
set markers 0
if {[file exists reports/6_mend_drc.rpt]} {
    set source [open reports/6_mend_drc.rpt]
    set markers [regexp -all {bbox = } [read $source]]
    close $source
}
puts "-- clock mend route: $markers violations left"
if {$markers} {
    error "the clock mend's route left $markers violations (reports/6_mend_drc.rpt)"
}

# Fill, write before extraction, then extract
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_final $::env(TOP_OUTPUT)
set final [file rootname $::env(TOP_OUTPUT)]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
read_spef $final.spef

# Check the pins and time with sign-off's constraints
set left [clock_pins_over $block $slew_limit]
foreach entry $left {
    lassign $entry net iterm slew
    puts [format "-- clock pin %s still reads %.1f ps on %s" [$iterm getName] $slew [$net getName]]
}
foreach entry $over {
    set iterm [lindex $entry 1]
    puts [format "-- clock pin %s now reads %.1f ps at the slow corner" [$iterm getName] \
        [get_property [sta::find_pin [$iterm getName]] slew_max]]
}
puts [format "-- clock mend, extracted: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > reports/6_mend_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> reports/6_mend_timing.rpt
if {[llength $left]} {
    error "[llength $left] register clock pins still read over $slew_limit ps at the slow corner"
}
