# Pin geometry of a level

read_db $::env(PINS_INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
proc microns {value} {
    return [format "%.3f" [ord::dbu_to_microns $value]]
}

# Write the outline, then one line a signal pin with its first shape
set out [open $::env(PINS_OUTPUT) w]
puts $out "die\t[microns [$die xMin]]\t[microns [$die yMin]]\t[microns [$die xMax]]\t[microns [$die yMax]]"
set signals 0
set supplies 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        incr supplies
        continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![llength $shapes]} {
        error "pin [$bterm getName] has no shape"
    }
    lassign [lindex $shapes 0] layer x0 y0 x1 y1
    puts $out "pin\t[$bterm getName]\t[string tolower [$bterm getIoType]]\t$layer\t[microns $x0]\t[microns $y0]\t[microns $x1]\t[microns $y1]\t[llength $shapes]"
    incr signals
}

# Write the hardened blocks placed in the level
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts $out "block\t[$inst getName]\t[[$inst getMaster] getName]\t[$inst getOrient]\t[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]"
    }
}
close $out
puts "-- [$block getName]: $signals signal pins and $supplies supply pins written to $::env(PINS_OUTPUT)"
