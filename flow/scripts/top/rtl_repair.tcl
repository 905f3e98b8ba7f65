# Top RTL ECO of the output line scheduler, second step: repair of the patch

# The cones that rtl_patch.tcl copied come from the synthesized netlist, before any
# buffering or sizing. This step repairs them on placement parasitics and legalizes what it
# adds or resizes, then writes the database and the nets to route again
# (reports/7_2_rtl_repair_nets.txt) for rtl_eco.tcl.

set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] setup.tcl]
source $::env(TOP_FINISH)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

proc read_names {path} {
    set source [open $path]
    set names [split [string trim [read $source]] \n]
    close $source
    return $names
}
set new_cells [dict create]
set cells {}
foreach name [read_names reports/7_1_rtl_patch_cells.txt] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "new cell $name of the patch is not in the database"
    }
    dict set new_cells $name 1
    lappend cells $inst
}
set added {}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The cones come from the synthesized netlist, before any buffering or sizing. Repair the
# design rules on the nets of the new cells, with every other cell and net held, then setup
# and hold with the link repeaters held as the route stage holds them: on placement
# parasitics the violations lie in the new cones. The new buffers are legalized with every
# other cell locked. With every other cell and net held, the setup repair made no move in
# 16 minutes.
estimate_parasitics -placement
set worst [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins {u_resample_sched.*/D}]] 0]
puts [format "-- rtl repair, before: setup WNS %.1f ps at SS into the scheduler's registers, %.1f ps in all" \
    [get_property $worst slack] [sta::worst_slack -max -corner slow]]
set patch_nets [dict create]
foreach inst [concat $cells $added] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
            dict set patch_nets [$net getName] 1
        }
    }
}
set held_cells [get_cells *]
set held_nets [get_nets *]
set_dont_touch $held_cells
set_dont_touch $held_nets
unset_dont_touch [lmap inst [concat $cells $added] {sta::find_instance [$inst getName]}]
unset_dont_touch [lmap name [dict keys $patch_nets] {sta::find_net $name}]
# A held cell on a patch net stops a buffer ahead of its pin (RSZ-3006), so every cell on a
# patch net is freed; its other nets stay held.
set neighbours [dict create]
foreach name [dict keys $patch_nets] {
    foreach iterm [[$block findNet $name] getITerms] {
        dict set neighbours [[$iterm getInst] getName] 1
    }
}
unset_dont_touch [lmap name [dict keys $neighbours] {sta::find_instance $name}]
puts "-- rtl repair: [dict size $neighbours] cells on the patch's nets free for the design repair"
set repaired_before [llength [$block getInsts]]
repair_design_test_free -slew_margin 10 -cap_margin 10
unset_dont_touch $held_cells
unset_dont_touch $held_nets
set link_repeaters [get_cells -quiet link_*]
set_dont_touch $link_repeaters
repair_timing -setup -setup_margin 10 -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 8 -skip_buffer_removal -max_buffer_percent 5
unset_dont_touch $link_repeaters
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && ![dict exists $new_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The cells that move are padded by two sites, as in the patch: without it improve_placement
# drew the patch's cells from 70% to 81% of the rows in the densest 10 um bin.
join_region $block
set padded {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
        dpl::set_padding_inst $inst 2 2
        lappend padded $inst
    }
}
detailed_placement -max_displacement {150 100}
improve_placement -random_seed 42
foreach inst $padded {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "-- rtl repair: [expr {[llength [$block getInsts]] - $repaired_before}] cells added"

# Time the scheduler's registers on placement parasitics
estimate_parasitics -placement
set worst [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins {u_resample_sched.*/D}]] 0]
puts [format "-- rtl repair: setup WNS %.1f ps at SS into the scheduler's registers, %.1f ps in all, hold WNS %.1f ps at FF" \
    [get_property $worst slack] [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -to [get_pins {u_resample_sched.*/D}] -group_path_count 5 \
    -endpoint_path_count 1 -format end > reports/7_2_rtl_repair_placed.rpt

# The nets to route again: the patch's and those of each cell that the repair added, resized
# or moved
set nets [dict create]
foreach name [read_names reports/7_1_rtl_patch_nets.txt] {
    dict set nets $name 1
}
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
            dict set nets [$net getName] 1
        }
    }
}
set routed {}
foreach name [dict keys $nets] {
    if {[$block findNet $name] ne "NULL"} {
        lappend routed $name
    }
}
set sink [open reports/7_2_rtl_repair_nets.txt w]
puts $sink [join [lsort $routed] \n]
close $sink
puts "-- rtl repair: $changed cells new, resized or moved, [llength $routed] nets to route again"
write_db $::env(TOP_OUTPUT)
