# Trial views from a placed database

source $::env(PHYS_PLATFORM)
source $::env(PLATFORM_TCL)

# Read the slow corner and the database
foreach file [concat $::env(WC_NLDM_LIB_FILES) $::env(PHYS_MACRO_LIBS)] {
    read_liberty $file
}
read_db $::env(PHYS_INPUT)

# Write the netlist without taps, fill and decap, as the final netlist leaves them out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(PHYS_NETLIST)

# Write the placement estimate of the parasitics
source $::env(SET_RC_TCL)
estimate_parasitics -placement -spef_file $::env(PHYS_SPEF)
puts "-- trial views of [file tail $::env(PHYS_INPUT)]: [file tail $::env(PHYS_NETLIST)], [file tail $::env(PHYS_SPEF)]"
