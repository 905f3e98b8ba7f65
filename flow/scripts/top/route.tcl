# Top detailed route

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal M2-M7 \
    -clock M4-M7
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

# Route with a pinned seed, so that runs repeat. Stop after 5 rounds, so that a route that
# does not converge still ends with its violations listed, within a working session: in run T9
# the count fell from 29,182 after round 0 to 2,064 after round 5 (about 2.5 h on 8 threads)
# and by 6 to 19% a round after that, at about 15 minutes a round.
detailed_route -output_drc reports/5_2_route_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter 5 -or_seed 42 -verbose 1

# Check antennas; the kit's technology LEF states no antenna rules
check_antennas -report_file reports/5_2_antennas.rpt

# Count the router's violations
set markers 0
if {[file exists reports/5_2_route_drc.rpt]} {
    set report [open reports/5_2_route_drc.rpt]
    foreach line [split [read $report] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr markers
        }
    }
    close $report
}
puts "-- detailed route: $markers violations left"

write_db $::env(TOP_OUTPUT)
