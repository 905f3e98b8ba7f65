# Slice boundary slacks

# Write the worst setup and hold slack through every signal pin of every slice, and the
# slowest transition at the loads that judge it. An input is
# judged at its loads inside the slice and an output at its loads outside, so that the same
# paths count whether the slice is read as a netlist or as a timing model.
proc write_boundary_slacks {path} {
    set out [open $path w]
    set count 0
    foreach slice [lsort [lmap cell [get_cells u_slice_*] { get_full_name $cell }]] {
        foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_pins $slice/*]] {
            set name [get_full_name $pin]
            set port [string range $name [string length $slice/] end]
            if {$port in {core_clk VDD VSS}} {
                continue
            }
            set direction [get_property $pin direction]
            set setup {}
            set hold {}
            set slews {}
            set loads [$pin connected_pin_iterator]
            while {[$loads has_next]} {
                set load [$loads next]
                if {![$load is_load] || [$load is_hierarchical]} {
                    continue
                }
                set inside [string match "$slice/*" [get_full_name $load]]
                if {$inside != ($direction eq "input")} {
                    continue
                }
                lappend slews [get_property $load slew_max]
                foreach side {max min} {
                    set slack [get_property $load slack_$side]
                    if {[string is double -strict $slack] && abs($slack) < 1e6} {
                        lappend [expr {$side eq "max" ? "setup" : "hold"}] $slack
                    }
                }
            }
            $loads finish
            set setup [expr {[llength $setup] ? [format %.1f [tcl::mathfunc::min {*}$setup]] : "-"}]
            set hold [expr {[llength $hold] ? [format %.1f [tcl::mathfunc::min {*}$hold]] : "-"}]
            set slew [expr {[llength $slews] ? [format %.1f [tcl::mathfunc::max {*}$slews]] : "-"}]
            puts $out "$name\t$direction\t$setup\t$hold\t$slew"
            incr count
        }
    }
    close $out
    puts "-- boundary slacks of $count slice pins written to $path"
}
