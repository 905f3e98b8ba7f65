# Slice flow settings

DCR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# Design
export DESIGN_NAME     = dcr_slice
export DESIGN_NICKNAME = dcr_slice
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(DCR_ROOT)/rtl/slice/*.sv)) \
                       $(sort $(wildcard $(DCR_ROOT)/rtl/common/*.sv))
export SDC_FILE      = $(DCR_ROOT)/constraints/dcr_slice.sdc

# Macros, read where the kit keeps them
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Synthesis
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS  = 889

# Map adders and multipliers in Yosys alone: the kit's adder cells and ABC's
# arithmetic mapping leave multipliers slow at SS.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Floorplan
export CORE_UTILIZATION = 54

# Make the far-row pin channels 116 sites wide, so that the band row's four banks
# and two channels still end west of the notch.
export MACRO_CHANNEL    = 6.264
export MACRO_HALO       = 1.08

# Notch for the monitor keep-out, on the east edge. The keep-out sits a third down
# the die, which puts its centre h/3 - 1.5 um above the band edge of a north slice.
export NOTCH_DEPTH        = 23.5
export NOTCH_HEIGHT       = 55.0
export NOTCH_CENTRE_SHIFT = -1.5

# Slice shape: 4 w >= 2.6 h + margin keeps the die at 1.3:1 with channels of 11.5 um
export SLICE_DIE_MARGIN   = 8.0

# Pins and power grid
export IO_PLACER_H      = M6
export IO_PLACER_V      = M5
export PDN_PIN_LAYER    = M6

# Placement
export PLACE_DENSITY      = 0.62
export SETUP_SLACK_MARGIN = 0
export TAP_DISTANCE       = 25

# Routing
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M6
export MIN_CLK_ROUTING_LAYER = M4
