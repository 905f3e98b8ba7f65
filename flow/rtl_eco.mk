# RTL ECO of the output line scheduler on the top's final database, in three steps: the patch
# (7_1_rtl_patch), its repair (7_2_rtl_repair) and its route (7_rtl_eco). rtl-eco-install then
# puts the routed patch in place of the final stage's outputs, which it keeps as 6_final_base.*,
# and the patch reads those from then on.
# The top is now laid out on the current RTL by the build's own stages, and the Makefile does
# not include this file. It patched layout T24 (RTL of b9f31c8) to the RTL of 239b3ff, and runs
# at commit 15948e5, whose Makefile includes it, on a build folder that holds T24.

RTL_ECO_BASE = $(if $(wildcard $(TOP_BUILD)/6_final_base.odb),$(TOP_BUILD)/6_final_base.odb,$(TOP_BUILD)/6_final.odb)

$(eval $(call top_stage,7_1_rtl_patch,rtl_patch,$(RTL_ECO_BASE) $(TOP_NETLIST) $(TOP_SCRIPTS)/rtl_eco.py $(TOP_SCRIPTS)/rtl_eco_scan.tcl $(DCR_ROOT)/flow/rtl_eco.mk $(TOP_SDC) $(TOP_FINISH)))
$(TOP_BUILD)/7_1_rtl_patch.odb: export TOP_NETLIST := $(TOP_NETLIST)
$(eval $(call top_stage,7_2_rtl_repair,rtl_repair,$(TOP_BUILD)/7_1_rtl_patch.odb $(DCR_ROOT)/flow/rtl_eco.mk $(TOP_SDC) $(TOP_FINISH)))
$(eval $(call top_stage,7_rtl_eco,rtl_eco,$(TOP_BUILD)/7_2_rtl_repair.odb $(TOP_SCRIPTS)/rtl_eco_scan.tcl $(DCR_ROOT)/flow/rtl_eco.mk $(TOP_SDC) $(TOP_FINISH) $(TOP_SCRIPTS)/write_final.tcl))

.PHONY: rtl-eco-top
rtl-eco-top: $(TOP_BUILD)/7_rtl_eco.odb

# Put the routed patch in place of the final stage's database, DEF, netlist and SPEF, so that the
# GDS, sign-off, netlist simulations, layout checks and hand-off read it
.PHONY: rtl-eco-install
rtl-eco-install:
	@for kind in odb def v spef; do \
		test -s $(TOP_BUILD)/7_rtl_eco.$$kind || { echo "rtl-eco-install: no 7_rtl_eco.$$kind"; exit 1; }; \
	done
	@for kind in odb def v spef; do \
		test -e $(TOP_BUILD)/6_final_base.$$kind || cp -p $(TOP_BUILD)/6_final.$$kind $(TOP_BUILD)/6_final_base.$$kind || exit 1; \
	done
	for kind in odb def v spef; do cp $(TOP_BUILD)/7_rtl_eco.$$kind $(TOP_BUILD)/6_final.$$kind || exit 1; done
	@echo "-- rtl-eco-install: 6_final.odb, .def, .v and .spef are now the routed patch; the final stage's own are 6_final_base.*"
