# Clock gates off and back on the register tree, shared by both levels

# Take the clock gates off a clock net before the tree is built. The tree builder
# otherwise gives them a tree of their own and delays the register tree to meet it.
proc detach_clock_gates {net} {
    set gates {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            $iterm disconnect
            lappend gates $inst
        }
    }
    puts "-- [llength $gates] clock gates taken off [$net getName]"
    return $gates
}

# Hang each clock gate on the leaf net of the register nearest to it
proc hang_clock_gates {gates} {
    set block [ord::get_db_block]
    set registers {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            lappend registers [list $x $y [[$inst findITerm CLK] getNet]]
        }
    }
    foreach gate $gates {
        lassign [$gate getLocation] gate_x gate_y
        set best ""
        set best_distance 0
        foreach register $registers {
            lassign $register x y net
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        [$gate findITerm CLK] connect $best
    }
    puts "-- [llength $gates] clock gates hung on the register tree"
}
