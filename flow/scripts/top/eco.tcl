# Top timing and slew ECO on the routed database

set eco_script [file normalize [info script]]
source [file join [file dirname $eco_script] setup.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

# Count the router's violations in a report
proc count_markers {file} {
    set markers 0
    if {[file exists $file]} {
        set report [open $file]
        foreach line [split [read $report] "\n"] {
            if {[string match "violation type:*" [string trim $line]]} {
                incr markers
            }
        }
        close $report
    }
    return $markers
}

# Route session: the database from the repair session below, with the nets of the pins in
# TOP_ECO_PINS to route again. Route the changed nets, and go on with what the main route left,
# for at most 20 rounds, so that the stage ends within a working session while the main route
# does not converge.
if {[info exists ::env(TOP_ECO_PINS)]} {
    set source [open $::env(TOP_ECO_PINS)]
    set pins [split [string trim [read $source]] "\n"]
    close $source
    foreach pin $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
            error "ECO route: no instance for pin $pin"
        }
        set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts "-- route session: net [$net getName] of pin $pin routed again, for DRT-1231 in an earlier session"
    }
    detailed_route -output_drc reports/5_4_eco_drc.rpt -drc_report_iter_step 1 \
        -droute_end_iter 20 -or_seed 42 -verbose 1
    check_antennas -report_file reports/5_4_antennas.rpt
    puts "-- ECO route: [count_markers reports/5_4_eco_drc.rpt] violations left"
    write_db $::env(TOP_OUTPUT)
    exit 0
}

# Time on the extraction of the stage before
set ::env(DCR_LAYOUT_FLOW) 1
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
puts [format "-- before: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Note every cell's master and place, to find what the repairs change
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_routing_layers -signal M2-M7 -clock M4-M7
global_route -start_incremental

# Repair slew, then setup, then hold, without taking out buffers whose removal would
# leave the router's wires on merged nets
repair_design_test_free -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_buffer_removal -repair_tns 100
repair_timing -hold -hold_margin 8 -skip_buffer_removal -max_buffer_percent 5
puts [format "-- repaired: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Legalize the new and resized cells only, and take the wires off every net on a new,
# resized or moved cell. The others are locked first, so that the region takes only new and
# resized cells: an unchanged buffer that an earlier stage legalized into a channel near the
# band would join the region locked outside it (DPL-0033, run T11).
proc legalize_changes {block before} {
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

    set changed 0
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [list $changed $nets]
}
lassign [legalize_changes $block $before] changed nets

# Route again the signal nets that the detailed route left markers on, and these pins' nets.
# The ECO's detailed route stopped on each for a pin without an access point (DRT-1231),
# although the ECO had not touched its net (run T17).
set marked 0
foreach pin {{u_motion_fe.read_decoded$_SDFF_PN0_/SI} {u_core_regs.kernel_stage\[21\]$_DFFE_PP_/SE}} {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
        continue
    }
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
        dict set nets [$net getName] $net
        incr marked
    }
}
if {[file exists reports/5_2_route_drc.rpt]} {
    set report [open reports/5_2_route_drc.rpt]
    foreach name [regexp -all -inline {net:\S+} [read $report]] {
        set net [$block findNet [string range $name 4 end]]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            incr marked
        }
    }
    close $report
}
proc destroy_wires {nets} {
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

destroy_wires $nets
puts "-- $changed cells changed, [dict size $nets] nets to route again, $marked of them for the route's markers and pin access"

# Carry on past congestion: the ECO's 1,073 nets to route again left the increment over
# capacity in the band (GRT-0232, T19), and the detailed route works the overflow off
global_route -end_incremental -allow_congestion -congestion_report_file reports/5_4_congestion.rpt
global_connect

# Repair slew again on the global routes. The nets that the first repair made have no
# extracted parasitics, so it judged them with no wire: two buffers that it placed in the
# channels drove 140 um detours and missed the slew limit by up to 47 ps (run TL3a, T17).
# repair_design cannot run on these routes (RSZ-0074 on a net whose route the legalizer cut),
# so the driver of each load over 300 ps is upsized instead.
estimate_parasitics -global_routing
puts "-- [sta::max_slew_violation_count] slew violations on the global routes after the first repair"
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set upsized [dict create]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
for {set pass 1} {$pass <= 4} {incr pass} {
    set slow 0
    foreach net [dict values $nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set pattern [string map {\\[ ? \\] ? [ ? ] ?} [[$iterm getInst] getName]]
            set pin [get_pins -quiet "$pattern/[[$iterm getMTerm] getName]"]
            if {[llength $pin] != 1 || [get_property $pin slew_max] <= 300} {
                continue
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set inst [$driver getInst]
                if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(.+)$} [[$inst getMaster] getName] -> size vt]} {
                    puts "-- [$inst getName] drives a slow load but is no buffer, left as it is"
                    continue
                }
                set index [lsearch $sizes $size]
                set next [lindex $sizes [expr {$index + 2}]]
                set master [$db findMaster ${next}_ASAP7_75t_$vt]
                if {$index < 0 || $next eq "" || $master eq "NULL"} {
                    puts "-- [$inst getName] ([[$inst getMaster] getName]) drives a slow load and has no larger size here"
                    continue
                }
                puts "-- pass $pass: [$inst getName] from [[$inst getMaster] getName] to [$master getName], load slew [format %.1f [get_property $pin slew_max]] ps"
                $inst swapMaster $master
                dict set upsized [$inst getName] $inst
                incr slow
            }
        }
    }
    if {!$slow} {
        break
    }
    # The timer reads the upsized drivers on the parasitics estimated above. A new estimate
    # cannot run inside the increment: on T21 it stopped the stage with EST-0005.
}
lassign [legalize_changes $block $before] changed second
destroy_wires $second
puts "-- slew repair on the global routes: $changed cells changed, [dict size $second] nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file reports/5_4_congestion_2.rpt
global_connect
estimate_parasitics -global_routing
puts "-- [sta::max_slew_violation_count] slew violations on the global routes after upsizing"

puts [format "-- on the global routes: setup WNS %.1f ps TNS %.1f ps at SS, hold WNS %.1f ps at FF" \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
    [sta::worst_slack -min -corner fast]]

# Route in sessions of their own. The detailed route can stop on DRT-1231, a pin without an
# access point on a net that the ECO had not touched (T17, T19 and layout S10). The error that
# a session can catch carries only the message's number, and the pin reaches the log only when
# the session ends. Each route session therefore starts from the database written here, with
# the net of every pin that an earlier session stopped on to route again.
set repaired [file rootname $::env(TOP_OUTPUT)]_grt.odb
write_db $repaired
file delete -force $::env(TOP_OUTPUT)
set pins_file [file rootname $::env(TOP_OUTPUT)]_pins.txt
set pins {}
set ::env(TOP_INPUT) $repaired
set ::env(TOP_ECO_PINS) $pins_file
for {set session 1} {$session <= 6} {incr session} {
    set target [open $pins_file w]
    puts $target [join $pins "\n"]
    close $target
    set log logs/5_4_eco_route_$session.log
    set failed [catch {exec openroad -exit -no_init -threads [ord::thread_count] -log $log $eco_script \
        > [file rootname $log].out 2>@1} result]
    set text ""
    if {[file exists $log]} {
        set source [open $log]
        set text [read $source]
        close $source
    }
    foreach line [split $text "\n"] {
        if {[string match "-- *" $line]} {
            puts $line
        }
    }
    if {!$failed && [file exists $::env(TOP_OUTPUT)]} {
        puts "-- ECO routed in session $session"
        break
    }
    set new [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    if {[llength $new] == 0} {
        error "ECO route session $session failed without DRT-1231; see $log"
    }
    foreach {line pin} $new {
        if {$pin in $pins} {
            error "ECO route session $session stopped again on pin $pin; see $log"
        }
        lappend pins $pin
        puts "-- route session $session stopped on DRT-1231 at $pin"
    }
}
if {![file exists $::env(TOP_OUTPUT)]} {
    error "ECO route: no routed database after [expr {$session - 1}] sessions"
}
