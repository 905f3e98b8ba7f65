# Top placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# Read the constraints with scan_en free, as the later stages do, so that buffer_ports and
# repair see scan_en and the gated scan outputs
set ::env(DCR_LAYOUT_FLOW) 1
read_sdc $::env(TOP_SDC)

# Strip the synthesis buffers and buffer every port
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# Buffer test_mode at its pin by hand, since buffer_ports skips inputs under case analysis
set box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_L -location $location \
    -buffer_name test_mode_buffer_ -net_name test_mode_buffered_

# Lift the keep-out's placement blockage for global placement. The placer charges every
# blockage to each region's fixed area, which put the top logic region at 152% (GPL-0301).
# The keep-out has no rows, so no cell can land there while it is lifted.
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
}

# Place timing-driven with both corners loaded
global_placement -timing_driven -density 0.62 -pad_left 1 -pad_right 1
foreach box $blockages {
    odb::dbBlockage_create $block {*}$box
}

# Put each north pin's input flops and port buffers under the pin. A flop that a north input
# port reaches through buffers alone sits in the band, about 185 um below the pin, and global
# placement pulled the motion word's flops up to 130 um west of their pins, some under the
# keep-out, which blocks M1 to M7. Placement and repair take the straight line: those paths
# missed setup by 618 ps at global route, and by 116 ps with the flops moved east of the
# keep-out (T18). The flops keep their rows, the buffers theirs, and each takes the pin's x.
set region [[$block findRegion top_logic] getBoundaries]
set region_x0 [[lindex $region 0] xMin]
set region_x1 [[lindex $region 0] xMax]
set die_top [[$block getDieArea] yMax]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$pin_box yMax] < $die_top} {
        continue
    }
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set chain {}
    set flops {}
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master]} {
                lappend chain $inst
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "D"} {
                lappend flops $inst
            }
        }
    }
    if {![llength $flops]} {
        continue
    }
    foreach inst $chain {
        lassign [$inst getLocation] x y
        $inst setLocation $pin_x $y
    }
    set flop_x [expr {min(max($pin_x, $region_x0 + 2000), $region_x1 - 4000)}]
    foreach inst $flops {
        lassign [$inst getLocation] x y
        $inst setLocation $flop_x $y
        incr moved
    }
}
puts "-- $moved north input flops moved under their pins"
estimate_parasitics -placement
puts [format "-- global placement: slow setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Repair slew, load and fanout, then setup
# Repeat long nets every 80 um: a pixel link of slice 0 crosses the die from the east pins
repair_design_test_free -slew_margin 10 -cap_margin 10 -max_wire_length 80
repair_timing -setup -setup_margin 0 -repair_tns 100
puts [format "-- after repair: setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

join_region $block

# Legalize, letting buffers that repair left over a slice move to the nearest channel
detailed_placement -max_displacement {150 100}
estimate_parasitics -placement
puts [format "-- legalized: setup WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Repair setup again on legal positions, since legalizing moves repair buffers far
repair_timing -setup -setup_margin 0 -repair_tns 100
join_region $block
detailed_placement -max_displacement {150 100}
check_placement -verbose
estimate_parasitics -placement

# Connect the supply pins of the new cells
global_connect

# Report
foreach corner {slow fast} {
    puts [format "-- %s corner: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps (ideal clocks)" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end > reports/3_place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 >> reports/3_place_setup.rpt
report_design_area

write_db $::env(TOP_OUTPUT)
