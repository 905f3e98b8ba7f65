# Top's last setup misses by threshold voltage, on the final database
#
# The final stage runs this twice, each in a session of its own, once it has written its
# database. A cell's faster flavour (RVT to LVT, LVT to SLVT) shares its footprint and pins, so
# a swap needs no new wire. Extraction drops the router's patches from the database in memory,
# so the first session (TOP_SPEED = choose) extracts, chooses the swaps and writes their list,
# and the second (TOP_SPEED = apply) applies them to the database as written, writes it with
# its DEF and netlist, and only then extracts and writes the SPEF.
#
# Both first give each net that bears an instance's name a name of its own. insert_buffer
# names a buffer and its new net alike, and sign-off read the 11 nets of the final stage's slew
# splits with no parasitics (T19g).
#
# On T19g the final stage's second pass left setup at -0.6 ps at SS on one pixel input path
# (g_link[7].u_pxi_stage.closing), and at -69.3 ps with the margins for flat timing. Each round
# swaps every cell on the paths that miss by one flavour, times again, and puts back each
# swapped cell whose pins then read less than the hold margin at FF.

source [file join [file dirname [info script]] setup.tcl]
source $::env(TOP_FINISH)
set block [ord::get_db_block]
set speed_mode $::env(TOP_SPEED)
if {$speed_mode ni {choose apply}} {
    error "TOP_SPEED is $speed_mode, against choose or apply"
}
set final [file rootname $::env(TOP_INPUT)]
set swaps $final.speed

# Give each net that bears an instance's name a name of its own
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        set new ${name}_net
        while {[$block findNet $new] ne "NULL"} {
            append new _
        }
        $net rename $new
        incr renamed
    }
}
puts "-- $renamed nets that bore an instance's name renamed"

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
# The timer takes the extraction only through a SPEF
proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::final.speed.spef
    read_spef $::final.speed.spef
}

# The core_clk input budgets less what flat timing reads worse, as in the final stage's repair
set chosen [array names ::clock_arrival::chosen core_clk,*]
if {[llength $chosen] != 1} {
    error "the constraints chose [llength $chosen] reference registers for core_clk, against one"
}
set core [list -clock core_clk -reference_pin $::clock_arrival::chosen([lindex $chosen 0])]
set scan_core_in {}
for {set i 0} {$i < 67} {incr i} {
    lappend scan_core_in [get_ports "scan_in\[$i\]"]
}
set_input_delay {*}$core -max [expr {355 + 30}] [get_ports {pxi_valid[*] pxi_sol[*] pxi_data[*]}]
set_input_delay {*}$core -max [expr {400 + 25}] [get_ports {pxo_ready[*]}]
set_input_delay {*}$core -max [expr {450 + 25}] [get_ports {mot_valid mot_data[*]}]
set_input_delay {*}$core -max [expr {[get_property [get_clocks core_clk] period] / 2.0 + 105}] $scan_core_in


# The constraints set their own variable mode
if {$speed_mode eq "choose"} {
    set setup_margin 2.0
    set hold_margin 5.0
    set rounds 4

    proc faster_twin {name} {
        if {[string match *_ASAP7_75t_R $name]} {
            return [string range $name 0 end-1]L
        }
        if {[string match *_ASAP7_75t_L $name]} {
            return [string range $name 0 end-1]SL
        }
        return ""
    }

    # Worst hold slack at FF over a cell's pins, or a large figure where none is timed
    proc hold_slack {cell} {
        set worst 1e9
        foreach pin [get_pins -quiet -of_objects $cell] {
            set slack [get_property $pin slack_min]
            if {$slack ne "" && $slack < $worst} {
                set worst $slack
            }
        }
        return $worst
    }

    proc report_state {label} {
        puts [format "-- %s: setup WNS %.1f ps TNS %.1f ps at SS with the flat-timing margins, hold WNS %.1f ps at FF" $label \
            [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
    }
    extract
    report_state "before"

    set kept {}
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 -slack_max $setup_margin]
        if {![llength $ends]} {
            break
        }
        # Every cell on a missing path, the clock tree and the slices aside
        set cells [dict create]
        foreach end $ends {
            foreach pin [[$end path] pins] {
                # Skip the ports: with the flat-timing margins T22's missing paths began at
                # scan_in ports, and get_cells of the core_clk port gives the six cells on its net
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
            puts "-- round $round: [llength $ends] endpoints under $setup_margin ps and no cell left to swap on their paths"
            break
        }
        dict for {key item} $cells {
            lassign $item cell name twin
            replace_cell $cell $twin
        }
        # A swapped cell loses the annotation of its nets: extract again
        extract
        set restored 0
        dict for {key item} $cells {
            lassign $item cell name twin
            if {[hold_slack $cell] < $hold_margin} {
                replace_cell $cell $name
                incr restored
            } else {
                lappend kept [list [[sta::sta_to_db_inst $cell] getName] $name $twin]
            }
        }
        if {$restored} {
            extract
        }
        report_state [format "round %d, %d endpoints under %.0f ps, %d cells swapped, %d put back for hold" \
            $round [llength $ends] $setup_margin [dict size $cells] $restored]
    }

    # Write the swaps
    set record [open $swaps w]
    puts $record "# Cells swapped to a faster flavour by speed.tcl: instance, old master, new master"
    foreach item $kept {
        puts $record $item
    }
    close $record
    puts "-- [llength $kept] cells swapped to a faster flavour"
} else {
    # Apply the chosen swaps to the database as written
    set count 0
    foreach line [split [read [set record [open $swaps]]] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line name old new
        set inst [$block findInst $name]
        set master [[ord::get_db] findMaster $new]
        if {$inst eq "NULL" || $master eq "NULL" || [[$inst getMaster] getName] ne $old || ![$inst swapMaster $master]} {
            error "cannot swap $name from $old to $new"
        }
        incr count
    }
    close $record
    puts "-- $count swaps applied"

    # Write the database, DEF and netlist as the final stage does, then extract
    source [file join [file dirname [info script]] write_final.tcl]
    write_final $::env(TOP_INPUT)
    extract
    file rename -force $final.speed.spef $final.spef

    # The report with sign-off's budgets
    set_input_delay {*}$core -max 355 [get_ports {pxi_valid[*] pxi_sol[*] pxi_data[*]}]
    set_input_delay {*}$core -max 400 [get_ports {pxo_ready[*]}]
    set_input_delay {*}$core -max 450 [get_ports {mot_valid mot_data[*]}]
    set_input_delay {*}$core -max [expr {[get_property [get_clocks core_clk] period] / 2.0}] $scan_core_in
    puts [format "-- final, extracted, after the swaps: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast]]
    report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end > reports/6_speed_timing.rpt
    report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 -format end >> reports/6_speed_timing.rpt
}
