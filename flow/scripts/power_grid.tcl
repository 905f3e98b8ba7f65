# Power grid

source [file join [file dirname [info script]] setup.tcl]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name slice -voltage_domains CORE -pins $::env(PDN_PIN_LAYER)
add_pdn_stripe -grid slice -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Space the M5 straps at 2.7 um so that every pin channel between macros holds a pair.
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid slice -layers {M1 M2}
add_pdn_connect -grid slice -layers {M2 M5}
add_pdn_connect -grid slice -layers {M5 M6}

# Join the macros' M4 supply bars to the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
    -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Keep the supply pins on M6 alone: pdngen also makes pin shapes of the rail ends on the die edge.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        set pin [odb::dbBPin_create $bterm]
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getName] eq $::env(PDN_PIN_LAYER)} {
                odb::dbBox_create $pin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
        $pin setPlacementStatus FIRM
        odb::dbBPin_destroy $bpin
    }
}

# Check that every cell reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(SLICE_OUTPUT)
