# RTL ECO of the output line scheduler on the top's final database
# The stage stands outside the build's chain until a patched top is routed.

$(eval $(call top_stage,7_rtl_eco,rtl_eco,$(TOP_BUILD)/6_final.odb $(TOP_NETLIST) $(TOP_SCRIPTS)/rtl_eco.py $(DCR_ROOT)/flow/rtl_eco.mk $(TOP_SDC) $(TOP_FINISH) $(TOP_SCRIPTS)/write_final.tcl))
$(TOP_BUILD)/7_rtl_eco.odb: export TOP_NETLIST := $(TOP_NETLIST)

.PHONY: rtl-eco-top
rtl-eco-top: $(TOP_BUILD)/7_rtl_eco.odb
