# Top pixel link repeaters

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
read_sdc $::env(TOP_SDC)

# A pixel link runs between its pins at the die's west or east edge and the slice's far
# edge, which faces the same edge channel. The placer's repeaters land over the slices and
# are legalized far off the line, so each link net is stripped of them and repeated here
# along the middle of its edge channel, every 60 um.
set spacing 60.0
set repeater [$db findMaster BUFx12f_ASAP7_75t_L]
set die [$block getDieArea]
set north_channel_bottom [[[$block findInst u_slice_0] getBBox] yMax]
set south_channel_top [[[$block findInst u_slice_4] getBBox] yMin]
set north_y [expr {($north_channel_bottom + [$die yMax]) / 2}]
set south_y [expr {$south_channel_top / 2}]

# Find the single driver and the loads of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Walk from a slice link pin through the repeaters to the link's far end: the port buffer, or
# the link stage's cells once the RTL has link stages. Return the far end's pins and the
# repeaters, or an error where the link branches before it. An output link may end on several
# cells of one stage: a pxo skid stage takes each data bit into two gates, and skipping those
# links left 272 of them to the placer's repair buffers, which took slice 4's pxo links across
# slice 7 on M2 once the south stages stood in their column (trial T13).
proc link_far_end {slice_iterm direction} {
    set found {}
    set net [$slice_iterm getNet]
    while {1} {
        if {$direction eq "in"} {
            set far [net_driver $net]
            if {$far eq ""} {
                return -code error "undriven"
            }
            set inst [$far getInst]
            set input [$inst findITerm A]
            if {![string match BUF* [[$inst getMaster] getName]] || [llength [net_loads $net]] != 1
                || [llength [[$input getNet] getBTerms]]} {
                return [list [list $far] $found]
            }
            lappend found $inst
            set net [$input getNet]
        } else {
            set loads [net_loads $net]
            if {[llength $loads] == 0 || [llength [$net getBTerms]]} {
                return -code error "branch"
            }
            if {[llength $loads] > 1} {
                foreach load $loads {
                    set group [[$load getInst] getGroup]
                    if {$group eq "NULL" || ![string match link_* [$group getName]]} {
                        return -code error "branch"
                    }
                }
                return [list $loads $found]
            }
            set far [lindex $loads 0]
            set inst [$far getInst]
            set output [$inst findITerm Y]
            if {![string match BUF* [[$inst getMaster] getName]] || [llength [[$output getNet] getBTerms]]} {
                return [list [list $far] $found]
            }
            lappend found $inst
            set net [$output getNet]
        }
    }
}

# Find the centre of an instance pin or a port pin
proc pin_centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set links 0
set repeaters 0
set staged 0
set skipped {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(pxi|pxo)_(valid|ready|sol|data)\[([0-9]+)\]$} $name -> link kind bit]} {
        continue
    }
    set slice [expr {$kind eq "data" ? $bit / 32 : $bit}]
    set slice_inst [$block findInst u_slice_$slice]
    set pin_name [expr {$kind eq "data" ? "${link}_data\[[expr {$bit % 32}]\]" : "${link}_$kind"}]
    set slice_iterm [$slice_inst findITerm $pin_name]
    if {$slice_iterm eq "NULL"} {
        error "no pin $pin_name on u_slice_$slice"
    }
    set direction [expr {[$slice_iterm isInputSignal] ? "in" : "out"}]

    # Strip the placer's repeaters between the slice pin and the far end
    if {[catch {link_far_end $slice_iterm $direction} result]} {
        lappend skipped $name
        continue
    }
    lassign $result fars chain
    set far [lindex $fars 0]
    if {![string match BUF* [[[$far getInst] getMaster] getName]]} {
        incr staged
    }
    if {$direction eq "in"} {
        set start_net [$far getNet]
        set end_iterms [list $slice_iterm]
    } else {
        set start_net [$slice_iterm getNet]
        set end_iterms $fars
    }
    foreach iterm $end_iterms {
        $iterm disconnect
    }
    foreach inst $chain {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getNet] ne $start_net} {
                lappend nets [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach net $nets {
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
    }

    # Repeat along the channel from the driving end, moving only the far pin of the link, so
    # that a stage's other loads on the same net stay where they are
    set far_x 0
    set far_y 0
    foreach iterm $fars {
        lassign [pin_centre [[$iterm getInst] getBBox]] x y
        set far_x [expr {$far_x + $x / [llength $fars]}]
        set far_y [expr {$far_y + $y / [llength $fars]}]
    }
    lassign [pin_centre [$slice_iterm getBBox]] slice_x slice_y
    set channel_y [expr {$slice < 4 ? $north_y : $south_y}]

    # Count the climb from the channel to the far pin too: a south stage stands in a column
    # up to 80 um above its channel. The repeaters still go along the channel only, to keep
    # them out of the stage regions.
    set length [expr {(abs($slice_x - $far_x) + abs($far_y - $channel_y)) / 1000.0}]
    set count [expr {int(floor($length / $spacing))}]
    if {$direction eq "in"} {
        set from_x $far_x
        set to_x $slice_x
    } else {
        set from_x $slice_x
        set to_x $far_x
    }
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {int($from_x + ($to_x - $from_x) * $index / ($count + 1.0))}]
        set buffer [odb::dbInst_create $block $repeater "link_${link}_${kind}_${bit}_$index"]
        set new_net [odb::dbNet_create $block "link_${link}_${kind}_${bit}_${index}_net"]
        [$buffer findITerm A] connect $start_net
        [$buffer findITerm Y] connect $new_net
        $buffer setLocation $x $channel_y
        $buffer setPlacementStatus PLACED
        set start_net $new_net
        incr repeaters
    }
    foreach iterm $end_iterms {
        $iterm connect $start_net
    }
    incr links
}
puts "-- links: $links nets repeated with $repeaters buffers every $spacing um, $staged from a link stage, [llength $skipped] skipped"
foreach name $skipped {
    puts "   skipped $name"
}

# Move each placement repair buffer that stands more than 10 um outside the box of its
# driver and its own loads to the box's centre, where that is off the slices. Legalized outside the
# exclusive regions before it could join one, such a buffer stays there: on T22 the buffer of
# g_link[7]'s entry enable stood 50 um below its 47 loads, and its wire cost 80 ps at SS.
set slice_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slice_boxes [$inst getBBox]
    }
}
set pull_limit [ord::microns_to_dbu 10.0]
set pulled 0
foreach inst [$block getInsts] {
    if {![regexp {^(place|rebuffer|wire|split)[0-9]+$} [$inst getName]] || [$inst isFixed]} {
        continue
    }
    set input [$inst findITerm A]
    set output [$inst findITerm Y]
    if {$input eq "NULL" || $output eq "NULL" || [$input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set xs {}
    set ys {}
    set ends {}
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ends $iterm
        }
    }
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lappend ends $iterm
        }
    }
    foreach iterm $ends {
        set box [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [concat [[$input getNet] getBTerms] [[$output getNet] getBTerms]] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
        continue
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    lassign [$inst getLocation] x y
    set outside [expr {max($x0 - $x, $x - $x1, 0) + max($y0 - $y, $y - $y1, 0)}]
    if {$outside <= $pull_limit} {
        continue
    }
    set target_x [expr {($x0 + $x1) / 2}]
    set target_y [expr {($y0 + $y1) / 2}]
    set blocked 0
    foreach box $slice_boxes {
        if {$target_x >= [$box xMin] && $target_x < [$box xMax] && $target_y >= [$box yMin] && $target_y < [$box yMax]} {
            set blocked 1
        }
    }
    if {$blocked} {
        continue
    }
    $inst setLocation $target_x $target_y
    incr pulled
}
puts "-- $pulled placement buffers moved to the centre of their driver and loads"

# Legalize in the channels
join_region $block
detailed_placement -max_displacement {20 10}
check_placement -verbose
global_connect
estimate_parasitics -placement
puts [format "-- after the link repeaters: setup WNS %.1f ps at SS (ideal clocks)" [sta::worst_slack -max -corner slow]]

write_db $::env(TOP_OUTPUT)
