# dcr_top synthesis settings

export DESIGN_NAME = dcr_top
export PLATFORM = asap7

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/dcr_slice

# Sources without the slice RTL
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dcr_top.sdc

# Read dcr_slice as a black box from its abstract and slow-corner timing model
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/dcr_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/dcr_slice_ss.lib

# Map at the slow corner
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 889

# Keep LVT first so flops and clock buffers are LVT
export ASAP7_USE_VT = LVT RVT SLVT

# Build adders from gates
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc -nofsm

export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0

# Keep the RTL's register names
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/scripts/synth_registers.tcl
