# Kernel loop units synthesis settings

# Take every setting from the top and change only the design
include $(PROJECT_ROOT)/flow/dcr_top/config.mk

export DESIGN_NAME = dcr_kernel_loop_units
UNITS_RTL ?= $(PROJECT_ROOT)/rtl/top
UNITS_WRAPPER ?= $(PROJECT_ROOT)/tests/kernel_loop/units.sv
export VERILOG_FILES = $(UNITS_WRAPPER) $(UNITS_RTL)/dcr_metric_sum.sv $(UNITS_RTL)/dcr_kernel_sel.sv
export SDC_FILE = $(PROJECT_ROOT)/tests/kernel_loop/units.sdc
export ADDITIONAL_LEFS =
export ADDITIONAL_LIBS =
