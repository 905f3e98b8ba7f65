# Top link stage regions

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]

# Find a stage's cells: the flops that carry its instance name, and every gate whose output
# reaches only those flops, the stage's own pins or its slice's link pins. A gate that also
# feeds other logic (a reset or scan_en buffer, say) is left to the top logic region.
proc stage_cells {block prefix targets} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
            dict set cells [$inst getName] $inst
        }
    }
    set nets {}
    foreach inst [dict values $cells] {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    foreach item $targets {
        if {[$item getNet] ne "NULL"} {
            lappend nets [$item getNet]
        }
    }
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        set driver ""
        set owned 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {![dict exists $cells [[$iterm getInst] getName]] && $iterm ni $targets} {
                set owned 0
            }
        }
        foreach bterm [$net getBTerms] {
            if {$bterm ni $targets} {
                set owned 0
            }
        }
        if {!$owned || $driver eq "" || [[$driver getMaster] isBlock] || [dict exists $cells [$driver getName]]} {
            continue
        }
        dict set cells [$driver getName] $driver
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [dict values $cells]
}

# Collect each stage's cells and check that they reach every pin of its link. The pxi stage
# of link p sits between the west pins pxi_*[p] (data bits 32p to 32p+31) and slice p, the
# pxo stage between slice p and the east pins pxo_*[p].
set stages {}
set missing {}
foreach side {pxi pxo} {
    for {set link 0} {$link < 8} {incr link} {
        set prefix "g_link\[$link\].u_${side}_stage."
        set slice_inst [$block findInst u_slice_$link]
        set ports {}
        set targets {}
        foreach bterm [$block getBTerms] {
            if {[regexp "^${side}_(valid|ready|sol)\\\[$link\\\]\$" [$bterm getName]]
                || ([regexp "^${side}_data\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> bit] && $bit / 32 == $link)} {
                lappend ports $bterm
                lappend targets $bterm
            }
        }
        foreach iterm [$slice_inst getITerms] {
            if {[string match "${side}_*" [[$iterm getMTerm] getName]]} {
                lappend targets $iterm
            }
        }
        set cells [stage_cells $block $prefix $targets]
        set flops [llength [lsearch -all -inline -glob [lmap inst $cells {[$inst getMaster] getName}] {*DF*}]]
        if {$flops == 0} {
            lappend missing "$prefix (no flops of that name)"
            continue
        }
        set unreached {}
        set owned [dict create]
        foreach inst $cells {
            dict set owned [$inst getName] 1
        }
        foreach bterm $ports {
            set reached 0
            foreach iterm [[$bterm getNet] getITerms] {
                if {[dict exists $owned [[$iterm getInst] getName]]} {
                    set reached 1
                }
            }
            if {!$reached} {
                lappend unreached [$bterm getName]
            }
        }
        if {[llength $unreached]} {
            lappend missing "$prefix (no cell on [llength $unreached] of its [llength $ports] pins, such as [lindex $unreached 0])"
            continue
        }
        set area 0.0
        foreach inst $cells {
            set master [$inst getMaster]
            set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        }
        lappend stages [list $side $link $cells $area]
        puts [format "-- link stage %s: %d cells, %d flops, %.1f um2" $prefix [llength $cells] $flops $area]
    }
}
if {[llength $missing]} {
    error "[llength $missing] of 16 link stages not found in the netlist: [join $missing {; }]"
}

# Give each end of the north edge channel a region for its four stages, beside their pins: the
# pxi stages at the west end, the pxo stages at the east end. The region fills the channel's rows
# from the core edge and grows along it at stage_utilization. Repeaters stand every 60 um along
# the channel from the stages, so a region wider than stage_width_limit would hold the first one;
# the rest then goes in the column of rows between the core edge and the end slice.
# The south stages take only that column, beside their pins, from the foot of the end slice up
# past the last pin. The south edge channel is 8.1 um tall, and its corners could not route the
# stages, their hold buffers and the turn of every link into the channel (run T12).
set stage_utilization 0.5
set stage_width_limit 28.0
set halo [lindex $row_halo 1]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
foreach side {pxi pxo} {
    foreach row {north south} links {{0 1 2 3} {4 5 6 7}} {
        set cells {}
        set area 0.0
        set pins_top 0.0
        foreach stage $stages {
            lassign $stage stage_side link stage_cells stage_area
            if {$stage_side eq $side && $link in $links} {
                lappend cells {*}$stage_cells
                set area [expr {$area + $stage_area}]
            }
        }
        foreach bterm [$block getBTerms] {
            if {[regexp "^${side}_(valid|ready|sol|data)\\\[(\[0-9\]+)\\\]\$" [$bterm getName] -> kind bit]
                && [expr {$kind eq "data" ? $bit / 32 : $bit}] in $links} {
                foreach bpin [$bterm getBPins] {
                    set pins_top [expr {max($pins_top, [ord::dbu_to_microns [[$bpin getBBox] yMax]])}]
                }
            }
        }
        set end_slice [$block findInst u_slice_[lindex $links [expr {$side eq "pxi" ? 0 : 3}]]]
        set slice_box [$end_slice getBBox]
        set need [expr {$area / $stage_utilization}]
        if {$side eq "pxi"} {
            set column_x0 $core_x0
            set column_x1 [expr {[ord::dbu_to_microns [$slice_box xMin]] - [lindex $row_halo 0]}]
        } else {
            set column_x0 [expr {[ord::dbu_to_microns [$slice_box xMax]] + [lindex $row_halo 0]}]
            set column_x1 $core_x1
        }

        # Stack the south column from the slice's foot, at least up to the last pin
        if {$row eq "south"} {
            set y0 [ord::dbu_to_microns [$slice_box yMin]]
            set height [expr {max($need / ($column_x1 - $column_x0), $pins_top + 1.0 - $y0)}]
            for {set step 0} {$step < 20} {incr step} {
                set boxes [list [list $column_x0 $y0 $column_x1 [expr {$y0 + $height}]]]
                set rows [row_area $block {*}[lindex $boxes 0]]
                if {$rows >= $need} {
                    break
                }
                set height [expr {$height + ($need - $rows) / ($column_x1 - $column_x0) + 1.0}]
            }
        } else {
            set y0 [expr {[ord::dbu_to_microns [$slice_box yMax]] + $halo}]
            set y1 $core_y1

            # Widen the channel box by the row area still missing, up to the limit
            set width [expr {$need / ($y1 - $y0)}]
            for {set step 0} {$step < 20} {incr step} {
                set width [expr {min($stage_width_limit, $width)}]
                if {$side eq "pxi"} {
                    set box [list $core_x0 $y0 [expr {$core_x0 + $width}] $y1]
                } else {
                    set box [list [expr {$core_x1 - $width}] $y0 $core_x1 $y1]
                }
                set rows [row_area $block {*}$box]
                if {$rows >= $need || $width >= $stage_width_limit} {
                    break
                }
                set width [expr {$width + ($need - $rows) / ($y1 - $y0) + 0.5}]
            }
            set boxes [list $box]

            # Take the rest from the column beside the end slice
            set channel_rows $rows
            set height 0.0
            for {set step 0} {$step < 20 && $rows < $need} {incr step} {
                set height [expr {$height + ($need - $rows) / ($column_x1 - $column_x0) + 1.0}]
                set column [list $column_x0 [expr {$y0 - $height}] $column_x1 $y0]
                set rows [expr {$channel_rows + [row_area $block {*}$column]}]
                set boxes [list $box $column]
            }
        }
        if {$rows < $need} {
            error [format "the %s stages of the %s row need %.1f um2 of rows beside their pins, %.1f found" $side $row $need $rows]
        }
        set name "link_${side}_$row"
        set region [odb::dbRegion_create $block $name]
        foreach box $boxes {
            odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
        }
        set group [odb::dbGroup_create $region $name]
        foreach inst $cells {
            $group addInst $inst
        }
        puts [format "-- region %s: %d cells, %.1f um2, %.0f%% of %.1f um2 of rows in %d boxes" \
            $name [llength $cells] $area [expr {100.0 * $area / $rows}] $rows [llength $boxes]]
    }
}

write_db $::env(TOP_OUTPUT)
