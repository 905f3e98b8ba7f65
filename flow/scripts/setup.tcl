# Slice session setup

source $::env(SLICE_PLATFORM)
source $::env(PLATFORM_TCL)

# Quiet the library warnings: the kit's FF RVT gates lack a few SS arcs, and the
# macros' one typical view is read for both corners.
suppress_message STA 1111
suppress_message STA 1140

# Read both corners
define_corners slow fast
foreach file [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner slow $file
}
foreach file [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner fast $file
}

# Read the database of the stage before, or the kit and the netlist
if {[file extension $::env(SLICE_INPUT)] eq ".odb"} {
    read_db $::env(SLICE_INPUT)
} else {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(SLICE_INPUT)
    link_design $::env(DESIGN_NAME)
}

# Set wire parasitics
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
