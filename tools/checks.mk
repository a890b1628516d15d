# Four-state reset check in poppy, on the RTL and on the netlist. Included by
# the top Makefile after flow.mk, or used alone with make -f tools/checks.mk TARGET.

ifndef SIM
include tools/flow.mk
endif
include scripts/checks.mk

FOURSTATE_RTL ?= rtl
FOURSTATE_NETLIST ?= $(CHECK_NETLIST)
FOURSTATE_TB = tb/fourstate/fourstate_tb.sv

.PHONY: fourstate fourstate-rtl fourstate-netlist

fourstate: fourstate-rtl fourstate-netlist

fourstate-rtl:
	mkdir -p $(CHECKS_OWN)/fourstate_rtl
	ls $(FOURSTATE_RTL)/*.sv tb/models/*.v $(FOURSTATE_TB) > $(CHECKS_OWN)/fourstate_rtl/files.f
	timeout 600 $(SIM) -f $(CHECKS_OWN)/fourstate_rtl/files.f --top fourstate_tb $(SIM_FLAGS)

fourstate-netlist: $(CHECKS_OWN)/kit_cells.v
	mkdir -p $(CHECKS_OWN)/fourstate_netlist
	ls $(FOURSTATE_NETLIST) $(CHECKS_OWN)/kit_cells.v tb/models/ICGx1_ASAP7_75t_R.v tb/models/ICGx2_ASAP7_75t_R.v tb/models/fakeregfile_128x64.v \
		$(FOURSTATE_TB) > $(CHECKS_OWN)/fourstate_netlist/files.f
	timeout 900 $(SIM) -f $(CHECKS_OWN)/fourstate_netlist/files.f --top fourstate_tb $(SIM_FLAGS) $(SIM_NETLIST_FLAGS)

# Equivalence of any netlist with the RTL, from the reference of the synthesis
# run in place, for the check tests. Nothing is remade before it.
EQ_CHECK_NETLIST ?= $(CHECK_NETLIST)
EQ_CHECK_JOB ?= sangli_mma_check

.PHONY: equivalence-netlist

equivalence-netlist:
	$(call eq_run,sangli_mma,$(EQ_CHECK_NETLIST),$(EQ_CHECK_JOB))
