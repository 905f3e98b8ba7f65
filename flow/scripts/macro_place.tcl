# Macro placement

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set sites [odb::dbStringProperty_find $block macro_sites]
if {$sites eq "NULL"} {
    error "the floorplan recorded no macro sites"
}
set sites [$sites getValue]

# Find the banks and the table by master
set macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64 {
            if {![regexp {bank\D{0,3}(\d+)} [$inst getName] -> index]} {
                error "bank [$inst getName] carries no bank index"
            }
            dict set macros $index $inst
        }
        fakeregfile_128x64 {
            dict set macros table $inst
        }
    }
}

# Place banks 0 to 4 on the far row and 5 to 8 on the band row, west to east
foreach key {0 1 2 3 4 5 6 7 8 table} site $sites {
    lassign $site x y orient
    set inst [dict get $macros $key]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "-- %-36s %-18s %-2s x %8.3f..%8.3f y %8.3f..%8.3f" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

write_db $::env(SLICE_OUTPUT)
