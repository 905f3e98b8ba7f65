# Top RTL ECO of the output line scheduler

# Registers of the scheduler whose logic changed get the fan-in cones of the current
# synthesized netlist, copied by rtl_eco.py, and the old cones are swept once they drive
# nothing. New registers become scan flops, hung in a core_clk chain ahead of the nearest
# chain flop with room and clocked from its leaf net. The chains are written to
# reports/7_rtl_eco_scan_chains.txt. The stage stops when the route leaves a marker, a chain
# grows past its limit, or a register clock pin reads over the slew limit.

set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] setup.tcl]
source $::env(TOP_FINISH)
source [file join [file dirname $eco_script] write_final.tcl]
set block [ord::get_db_block]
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

# Trace a scan flop's SI back through buffers to the flop or latch that feeds it
proc scan_source {flop} {
    set net [[$flop findITerm SI] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "scan input of [$flop getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match DLL* $master]} {
            return [list inst $inst]
        }
        if {![regexp {^(BUF|HB)} $master]} {
            error "scan input of [$flop getName] passes $master [$inst getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
    error "scan input of [$flop getName] passes over 16 buffers"
}

# The pin after a flop's QN on its path to the next flop's SI
proc scan_entry {flop source} {
    set iterm [$flop findITerm SI]
    set qn [[$source findITerm QN] getNet]
    for {set depth 0} {[$iterm getNet] ne $qn} {incr depth} {
        set net [$iterm getNet]
        set next NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set next [[$candidate getInst] findITerm A]
                break
            }
        }
        if {$next eq "NULL" || $depth > 16} {
            error "no buffer path from [$source getName] to [$flop getName] at net [$net getName]"
        }
        set iterm $next
    }
    return $iterm
}

# Map each scan flop to its source and chain
proc scan_map {block} {
    set sources [dict create]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            dict set sources $inst [scan_source $inst]
        }
    }
    return $sources
}

# Chains of the top, each as its flops from the scan input, with a lockup latch where one stands
proc scan_chains {block sources lasts} {
    set chains [dict create]
    dict for {chain last} $lasts {
        set flop [$block findInst $last]
        if {$flop eq "NULL"} {
            error "chain $chain: last flop $last is gone"
        }
        set members {}
        set lockup ""
        while 1 {
            set members [linsert $members 0 $flop]
            lassign [dict get $sources $flop] kind item
            if {$kind eq "port"} {
                break
            }
            if {[string match DLL* [[$item getMaster] getName]]} {
                set lockup [$item getName]
                set net [[$item findITerm D] getNet]
                set driver ""
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal]} {
                        set driver [$iterm getInst]
                    }
                }
                set members [linsert $members 0 $lockup]
                set flop $driver
                continue
            }
            set flop $item
        }
        dict set chains $chain [list $members $lockup $item]
    }
    return $chains
}

# Read the chains of the stitch stage
set source [open reports/scan_chains.txt]
set chain_lines [split [string trimright [read $source]] \n]
close $source
set lasts [dict create]
set clocks [dict create]
foreach line $chain_lines {
    if {[regexp {^chain (\d+) clock (\S+) length \d+ inversions \d+ first \S+ last (\S+)} $line -> chain clock last]} {
        dict set lasts $chain $last
        set spill $clock
        regexp { spill (\S+)} $line -> spill
        dict set clocks $chain [list $clock $spill]
    }
}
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
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental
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

# Close the chains over the removed registers
set removed {}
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

# Legalize the new cells with every other cell locked
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The new cells start where their neighbours meet, so they are padded by three sites on each
# side while they are legalized, to spread them.
join_region $block
foreach inst [concat $cells $added] {
    dpl::set_padding_inst $inst 3 3
}
detailed_placement -max_displacement {150 100}
foreach inst [concat $cells $added] {
    dpl::set_padding_inst $inst 0 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Hang each new register in a core_clk chain ahead of the nearest chain flop with room, and
# clock it from that flop's leaf net. Each leaf net takes at most two new registers, so that
# none of them gains much load.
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
        if {[dict exists $leaf_uses $leaf] && [dict get $leaf_uses $leaf] >= 2} {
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
        error "no core_clk chain has room for [$flop getName]"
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
    lappend insertions "[$flop getName] ahead of [$best getName] in chain $chain"
}
puts "-- [llength $insertions] registers hung in the chains"
foreach line $insertions {
    puts "   $line"
}

# Time the scheduler's registers on placement parasitics
estimate_parasitics -placement
set worst [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins {u_resample_sched.*/D}]] 0]
puts [format "-- rtl eco, placed: setup WNS %.1f ps at SS into the scheduler's registers" [get_property $worst slack]]
report_checks -path_delay max -corner slow -to [get_pins {u_resample_sched.*/D}] -group_path_count 5 \
    -endpoint_path_count 1 -format end > reports/7_rtl_eco_placed.rpt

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
foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "-- rtl eco: $moved cells new, moved or reconnected, [dict size $nets] nets to route again"
# The top's global routes already overflow. The increment over these nets had not ended
# after an hour with the stock overflow rounds, nor with one round at infinite capacity.
global_route -end_incremental -allow_congestion -infinite_cap -congestion_iterations 1 \
    -congestion_report_file reports/7_rtl_eco_congestion.rpt
global_connect
detailed_route -output_drc reports/7_rtl_eco_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 20 -or_seed 42 -verbose 1
set markers 0
if {[file exists reports/7_rtl_eco_drc.rpt]} {
    set source [open reports/7_rtl_eco_drc.rpt]
    set markers [regexp -all {bbox = } [read $source]]
    close $source
}
puts "-- rtl eco route: $markers violations left"
if {$markers} {
    error "the RTL ECO's route left $markers violations (reports/7_rtl_eco_drc.rpt)"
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

# Write the chains again with their new lengths
set sources [scan_map $block]
set chains [scan_chains $block $sources $lasts]
set output {}
foreach line $chain_lines {
    if {![regexp {^chain (\d+) clock (\S+) length \d+ inversions \d+ first \S+ last (\S+)(.*)$} $line -> chain clock last rest]} {
        lappend output $line
        continue
    }
    lassign [dict get $chains $chain] members lockup
    set flops [lmap member $members {expr {[string match scan_lockup* $member] ? [continue] : $member}}]
    set count [llength $flops]
    if {$count > $scan_chain_limit} {
        error "chain $chain holds $count flops, over $scan_chain_limit"
    }
    if {$lockup ne ""} {
        set spill [expr {[llength $members] - [lsearch -exact $members $lockup] - 1}]
        regsub { spill (\S+) \d+} $rest " spill \\1 $spill" rest
    }
    set first [lindex $flops 0]
    lappend output [format "chain %d clock %s length %d inversions %d first %s last %s%s" $chain $clock $count $count \
        [$first getName] [[lindex $flops end] getName] $rest]
    puts "-- chain $chain: $count flops after the patch"
}
set sink [open reports/7_rtl_eco_scan_chains.txt w]
puts $sink [join $output \n]
close $sink

# Check the clock pins and time with sign-off's constraints
set over {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
            set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
            if {$slew > $slew_limit} {
                lappend over [format "%s %.1f ps" [$iterm getName] $slew]
            }
        }
    }
}
puts [format "-- rtl eco, extracted: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > reports/7_rtl_eco_timing.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> reports/7_rtl_eco_timing.rpt
report_checks -path_delay max -corner slow -to [get_pins {u_resample_sched.*/D}] -group_path_count 5 -endpoint_path_count 1 -format end >> reports/7_rtl_eco_timing.rpt
if {[llength $over]} {
    error "[llength $over] register clock pins read over $slew_limit ps at the slow corner: $over"
}
