# Top RTL ECO of the output line scheduler, first step: the patch on the final database

# Registers of the scheduler whose logic changed get the fan-in cones of the current
# synthesized netlist, copied by rtl_eco.py, and the old cones are swept once they drive
# nothing. The new cells are placed and legalized with every other cell held. New registers
# become scan flops, hung in the core_clk chains. The step writes the patched database, its
# new cells (reports/7_1_rtl_patch_cells.txt) and the nets to route again
# (reports/7_1_rtl_patch_nets.txt) for rtl_repair.tcl.
# It stops when a patched input pin lacks one driver, a cell finds no place, or a new
# register finds no chain flop on a freed clock leaf.

set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] setup.tcl]
source $::env(TOP_FINISH)
set block [ord::get_db_block]
source [file join [file dirname $eco_script] rtl_eco_scan.tcl]
set db [ord::get_db]
set scan_chain_limit 1200
set slew_limit 64.0

# Registers whose logic the scheduler's change leaves as it was
set unchanged {position pitch early last_fill desc_verr desc_yaw desc_jitter read_take read_select read_valid read_word}

# Plan the patch from the database's netlist and the synthesized one
set input [file rootname $::env(TOP_INPUT)]
set plan reports/7_rtl_eco_plan.tcl
puts [exec python3 [file join [file dirname $eco_script] rtl_eco.py] --base $input.v --new $::env(TOP_NETLIST) \
    --prefix u_resample_sched. --unchanged {*}$unchanged --lef $::env(TOP_SLICE_VIEWS)/dcr_slice.lef --out $plan]
source $plan

proc time_final {} {
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
}
time_final
read_spef $input.spef
puts [format "-- before the patch, extracted: setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

set sources [scan_map $block]
set chains [scan_chains $block $sources $lasts]
set chain_of [dict create]
set clock_of [dict create]
set lengths [dict create]
dict for {chain entry} $chains {
    lassign [dict get $clocks $chain] clock spill
    set count 0
    foreach member [lindex $entry 0] {
        if {[string match scan_lockup* $member]} {
            set clock $spill
            continue
        }
        dict set chain_of $member $chain
        dict set clock_of $member $clock
        incr count
    }
    dict set lengths $chain $count
    puts "-- chain $chain: $count flops before the patch"
}

# Net of a plan reference: a new net, a pin's net or an input port's net past its buffer
proc eco_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            if {$name eq ""} {
                error "plan reference $reference names no net"
            }
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "cone boundary $name is not in the database"
            }
            set iterm [$inst findITerm $pin]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block eco_[llength [$block getNets]]]
                $iterm connect $net
            }
            return $net
        }
        bterm {
            set net [[$block findBTerm $name] getNet]
            set loads {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
            }
            return $net
        }
    }
    error "unknown plan reference $reference"
}

# Nets whose pins change, to be routed again
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

# Record the placement before the patch
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Give kept registers their new names
foreach entry [concat $eco_renamed $eco_kept] {
    lassign $entry new old
    if {$new ne $old} {
        [$block findInst $old] rename $new
    }
}
puts "-- [llength $eco_renamed] registers keep their cones, [llength $eco_kept] get new ones"

# Create the new registers as scan flops, unplaced until their cones are
set added {}
foreach entry $eco_added {
    lassign $entry name master d_reference
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
        error "register $name is a $master, which has no scan twin here"
    }
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
    [$flop findITerm QN] connect [odb::dbNet_create $block eco_qn_[llength $added]]
    lappend added $flop
}

# Copy the cones
set cells {}
foreach entry $eco_cells {
    lassign $entry name master connections
    set cell [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $connections {
        [$cell findITerm $pin] connect [eco_net $reference]
    }
    lappend cells $cell
}
foreach entry [concat $eco_kept $eco_added] {
    set name [lindex $entry 0]
    set d [[$block findInst $name] findITerm D]
    touch [$d getNet]
    $d disconnect
    $d connect [eco_net [lindex $entry 2]]
}
puts "-- [llength $cells] cone cells copied, [llength $added] registers added"

# Close the chains over the removed registers, and count the clock leaf loads they free
set removed {}
set freed [dict create]
foreach name $eco_removed {
    set flop [$block findInst $name]
    set upstream [[$flop findITerm SI] getNet]
    dict for {other entry} $sources {
        lassign $entry kind item
        if {$kind eq "inst" && $item eq $flop} {
            # A successor that shared an already rewired buffer is fed from upstream now
            set live [scan_source $other]
            if {[lindex $live 1] ne $flop} {
                dict set sources $other $live
                continue
            }
            set pin [scan_entry $other $flop]
            $pin disconnect
            $pin connect $upstream
            touch $upstream
            dict set sources $other [scan_source $other]
        }
    }
    touch [[$flop findITerm D] getNet]
    touch [[$flop findITerm SI] getNet]
    [$flop findITerm D] disconnect
    if {[dict exists $clock_of $flop] && [dict get $clock_of $flop] eq "core_clk"} {
        dict incr freed [[[$flop findITerm CLK] getNet] getName]
    }
    if {[dict exists $chain_of $flop]} {
        dict incr lengths [dict get $chain_of $flop] -1
        dict unset chain_of $flop
    }
    lappend removed $flop
}

# Sweep the old cones that now drive nothing, then the removed registers
proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                return 0
            }
        }
    }
    return 1
}
set candidates [dict create]
foreach name $eco_sweep {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        dict set candidates $name $inst
    }
}
set swept 0
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $candidates {
        if {[drives_nothing $inst]} {
            set outputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend outputs [$iterm getNet]
                } elseif {[$iterm isInputSignal]} {
                    touch [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
            foreach net $outputs {
                odb::dbNet_destroy $net
            }
            dict unset candidates $name
            incr swept
            set changed 1
        }
    }
    foreach flop $removed {
        if {[drives_nothing $flop]} {
            set net [[$flop findITerm QN] getNet]
            foreach pin {SI SE CLK} {
                touch [[$flop findITerm $pin] getNet]
            }
            dict unset sources $flop
            odb::dbInst_destroy $flop
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            set removed [lsearch -all -inline -not -exact $removed $flop]
            set changed 1
        }
    }
}
puts "-- $swept cells of the old cones swept, [dict size $candidates] of them still drive other logic"
if {[llength $removed]} {
    error "removed registers still drive logic: [lmap flop $removed {$flop getName}]"
}

# Every input of the copied cells and every patched register's D has one driver
proc driver_count {net} {
    set count [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? 1 : [continue]}}]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}
set pins {}
foreach cell $cells {
    foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
}
foreach entry [concat $eco_kept $eco_added] {
    lappend pins [[$block findInst [lindex $entry 0]] findITerm D]
}
set undriven {}
foreach iterm $pins {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] eq "" || [driver_count $net] != 1} {
        lappend undriven [$iterm getName]
    }
}
if {[llength $undriven]} {
    error "[llength $undriven] patched input pins lack one named driver: [lrange $undriven 0 9]"
}
puts "-- [llength $pins] patched input pins each have one driver"

# Place each new cell at the mean of the cells it connects to, from the placed ones outwards
proc neighbours_mean {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM FIXED}
                && ![[$neighbour getMaster] isBlock]} {
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        return {}
    }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set unplaced [concat $cells $added]
for {set pass 0} {$pass < 8 && [llength $unplaced]} {incr pass} {
    set later {}
    set placed {}
    foreach inst $unplaced {
        set location [neighbours_mean $inst]
        if {[llength $location]} {
            lappend placed [list $inst $location]
        } else {
            lappend later $inst
        }
    }
    foreach item $placed {
        lassign $item inst location
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
    }
    set unplaced $later
}
if {[llength $unplaced]} {
    error "[llength $unplaced] new cells connect to no placed cell"
}

# Draw the new cells together: in each of 40 rounds every new cell moves to the mean of the
# other pins on its nets, each net weighted by one over its pins less one, with the new
# cells' places updated as the round goes (a quadratic placement of the cones against the
# cells that stay). Nets of over 24 pins are left out.
set movable [concat $cells $added]
set index [dict create]
set xs {}
set ys {}
foreach inst $movable {
    dict set index $inst [llength $xs]
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
}
set fixed_terms {}
set moving_terms {}
foreach inst $movable {
    set fw 0.0
    set fx 0.0
    set fy 0.0
    set moving {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set others [$net getITerms]
        set count [expr {[llength $others] + [llength [$net getBTerms]]}]
        if {$count < 2 || $count > 24} {
            continue
        }
        set weight [expr {1.0 / ($count - 1)}]
        foreach other $others {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} {
                continue
            }
            if {[dict exists $index $neighbour]} {
                lappend moving $weight [dict get $index $neighbour]
            } else {
                lassign [$other getAvgXY] found x y
                if {!$found} {
                    lassign [$neighbour getLocation] x y
                }
                set fw [expr {$fw + $weight}]
                set fx [expr {$fx + $weight * $x}]
                set fy [expr {$fy + $weight * $y}]
            }
        }
    }
    lappend fixed_terms [list $fw $fx $fy]
    lappend moving_terms $moving
}
for {set round 0} {$round < 40} {incr round} {
    for {set i 0} {$i < [llength $xs]} {incr i} {
        lassign [lindex $fixed_terms $i] sw sx sy
        foreach {weight j} [lindex $moving_terms $i] {
            set sw [expr {$sw + $weight}]
            set sx [expr {$sx + $weight * [lindex $xs $j]}]
            set sy [expr {$sy + $weight * [lindex $ys $j]}]
        }
        if {$sw > 0} {
            lset xs $i [expr {$sx / $sw}]
            lset ys $i [expr {$sy / $sw}]
        }
    }
}

# Spread the new cells over the top logic region's fence in bins of 5 um, so that no bin holds
# more than 62% of its row area with the cells that stay. Drawn together, they filled the
# bins where their nets meet to 91% after repair, and the router left its markers there. Cells
# go nearest the middle first, each into the bin nearest its place that still has room, and
# keep their place within that bin.
proc spread_cells {block movable xs ys bin_um target} {
    set fence [lindex [[$block findRegion top_logic] getBoundaries] 0]
    set bin [ord::microns_to_dbu $bin_um]
    set fx0 [$fence xMin]
    set fy0 [$fence yMin]
    set fx1 [$fence xMax]
    set fy1 [$fence yMax]
    set columns [expr {($fx1 - $fx0 + $bin - 1) / $bin}]
    set lines [expr {($fy1 - $fy0 + $bin - 1) / $bin}]
    set room [dict create]
    set moving [dict create]
    foreach inst $movable {
        dict set moving $inst 1
    }
    # Add a box's overlap with each bin, times a factor
    set boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend boxes [list $target [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {[dict exists $moving $inst] || [[$inst getMaster] isBlock]
            || [$inst getPlacementStatus] eq "UNPLACED"} {
            continue
        }
        set box [$inst getBBox]
        lappend boxes [list -1.0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach item $boxes {
        lassign $item factor bx0 by0 bx1 by1
        if {$bx1 <= $fx0 || $bx0 >= $fx1 || $by1 <= $fy0 || $by0 >= $fy1} {
            continue
        }
        set c0 [expr {max(0, ($bx0 - $fx0) / $bin)}]
        set c1 [expr {min($columns - 1, ($bx1 - 1 - $fx0) / $bin)}]
        set l0 [expr {max(0, ($by0 - $fy0) / $bin)}]
        set l1 [expr {min($lines - 1, ($by1 - 1 - $fy0) / $bin)}]
        for {set c $c0} {$c <= $c1} {incr c} {
            for {set l $l0} {$l <= $l1} {incr l} {
                set ox [expr {min($bx1, $fx0 + ($c + 1) * $bin, $fx1) - max($bx0, $fx0 + $c * $bin)}]
                set oy [expr {min($by1, $fy0 + ($l + 1) * $bin, $fy1) - max($by0, $fy0 + $l * $bin)}]
                if {$ox > 0 && $oy > 0} {
                    dict set room "$c $l" [expr {([dict exists $room "$c $l"] ? [dict get $room "$c $l"] : 0.0)
                        + $factor * double($ox) * $oy}]
                }
            }
        }
    }
    # Order the cells by their distance from the cells' middle
    set n [llength $movable]
    set mx 0.0
    set my 0.0
    foreach x $xs y $ys {
        set mx [expr {$mx + $x / double($n)}]
        set my [expr {$my + $y / double($n)}]
    }
    set order {}
    for {set i 0} {$i < $n} {incr i} {
        lappend order [list $i [expr {hypot([lindex $xs $i] - $mx, [lindex $ys $i] - $my)}]]
    }
    set moved 0
    set shift 0.0
    foreach item [lsort -real -index 1 $order] {
        set i [lindex $item 0]
        set inst [lindex $movable $i]
        set master [$inst getMaster]
        set width [$master getWidth]
        set area [expr {double($width) * [$master getHeight]}]
        set x [lindex $xs $i]
        set y [lindex $ys $i]
        set best ""
        set best_distance 0
        dict for {key free} $room {
            if {$free < $area} {
                continue
            }
            lassign $key c l
            set dx [expr {max(0, $fx0 + $c * $bin - $x, $x - min($fx1, $fx0 + ($c + 1) * $bin))}]
            set dy [expr {max(0, $fy0 + $l * $bin - $y, $y - min($fy1, $fy0 + ($l + 1) * $bin))}]
            set distance [expr {hypot($dx, $dy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $key
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no bin of the top logic region has room for [$inst getName]"
        }
        dict set room $best [expr {[dict get $room $best] - $area}]
        lassign $best c l
        set nx [expr {min(max($x, $fx0 + $c * $bin), min($fx1, $fx0 + ($c + 1) * $bin) - $width)}]
        set ny [expr {min(max($y, $fy0 + $l * $bin), min($fy1, $fy0 + ($l + 1) * $bin) - [$master getHeight])}]
        if {$best_distance > 0} {
            incr moved
            set shift [expr {$shift + hypot($nx - $x, $ny - $y)}]
        }
        lset xs $i $nx
        lset ys $i $ny
    }
    puts [format "-- spread: %d of %d new cells moved to a bin with room, by %.1f um on average" \
        $moved $n [expr {$moved ? [ord::dbu_to_microns [expr {round($shift / $moved)}]] : 0.0}]]
    return [list $xs $ys]
}
lassign [spread_cells $block $movable $xs $ys 5.0 0.62] xs ys

foreach inst $movable x $xs y $ys {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
}

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The new cells are padded by two sites on each side while they are legalized and improved:
# with one, improve_placement drew them back together to 80% of the rows in 10 um bins.
join_region $block
foreach inst [concat $cells $added] {
    dpl::set_padding_inst $inst 2 2
}
detailed_placement -max_displacement {150 100}
improve_placement -random_seed 42
foreach inst [concat $cells $added] {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Hang each new register in a core_clk chain ahead of the nearest chain flop on a clock leaf
# net that a removed register freed, and clock it from that net. Each leaf net takes as many
# new registers as it lost, so that no leaf gains load, and the new registers stay among the
# scheduler's cells.
set leaf_uses [dict create]
set insertions {}
foreach flop $added {
    lassign [$flop getLocation] x y
    set best ""
    set best_distance 0
    dict for {other entry} $sources {
        if {[lsearch -exact $added $other] >= 0 || ![dict exists $chain_of $other]} {
            continue
        }
        set chain [dict get $chain_of $other]
        if {[dict get $lengths $chain] >= $scan_chain_limit || [dict get $clock_of $other] ne "core_clk"} {
            continue
        }
        set leaf [[[$other findITerm CLK] getNet] getName]
        if {![dict exists $freed $leaf]
            || ([dict exists $leaf_uses $leaf] && [dict get $leaf_uses $leaf] >= [dict get $freed $leaf])} {
            continue
        }
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no core_clk chain flop on a freed clock leaf has room for [$flop getName]"
    }
    set si [$best findITerm SI]
    set upstream [$si getNet]
    touch $upstream
    $si disconnect
    [$flop findITerm SI] connect $upstream
    $si connect [[$flop findITerm QN] getNet]
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    [$flop findITerm CLK] connect [[$best findITerm CLK] getNet]
    dict incr leaf_uses [[[$best findITerm CLK] getNet] getName]
    dict set sources $flop [scan_source $flop]
    dict set sources $best [scan_source $best]
    set chain [dict get $chain_of $best]
    dict set chain_of $flop $chain
    dict set clock_of $flop core_clk
    dict incr lengths $chain
    lappend insertions [format "%s ahead of %s in chain %d, %.1f um away" [$flop getName] [$best getName] $chain \
        [expr {$best_distance / 1000.0}]]
}
puts "-- [llength $insertions] registers hung in the chains"
foreach line $insertions {
    puts "   $line"
}

# Time the scheduler's registers on placement parasitics, before repair
estimate_parasitics -placement
set worst [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins {u_resample_sched.*/D}]] 0]
puts [format "-- rtl patch, legalized: setup WNS %.1f ps at SS into the scheduler's registers, %.1f ps in all" \
    [get_property $worst slack] [sta::worst_slack -max -corner slow]]
report_checks -path_delay max -corner slow -to [get_pins {u_resample_sched.*/D}] -group_path_count 5 \
    -endpoint_path_count 1 -format end > reports/7_1_rtl_patch_placed.rpt

# Route the nets of the new, moved and reconnected cells again
set nets [dict create]
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]
        && ![string match u_resample_sched.* $name]} {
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
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets $name $net
    }
}
set sink [open reports/7_1_rtl_patch_nets.txt w]
puts $sink [join [lsort [dict keys $nets]] \n]
close $sink
puts "-- rtl patch: $moved cells new, moved or reconnected, [dict size $nets] nets to route again"
set sink [open reports/7_1_rtl_patch_cells.txt w]
puts $sink [join [lsort [lmap inst [concat $cells $added] {$inst getName}]] \n]
close $sink
write_db $::env(TOP_OUTPUT)
