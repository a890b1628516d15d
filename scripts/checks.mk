# Own checks of the routed design that sign-off does not make. Included by the
# top Makefile, or used alone with make -f scripts/checks.mk TARGET.

ifndef OWN_CHECKS_MK
OWN_CHECKS_MK := 1

BUILD ?= build

CHECKS_OWN ?= $(BUILD)/checks_own
CHECK_RESULTS ?= $(BUILD)/pnr/results/asap7/sangli_mma/base
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= python3

# the final layout, or the placed one until routing has run
CHECK_NETLIST ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.v) $(BUILD)/pnr/sangli_mma_placed.v)
CHECK_DEF ?= $(firstword $(wildcard $(CHECK_RESULTS)/6_final.def) $(CHECK_RESULTS)/3_place.def)
CHECK_SPEF ?= $(wildcard $(CHECK_RESULTS)/6_final.spef)
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
SCAN_DESCRIPTION ?= $(BUILD)/handoff/sangli_mma.scan
# each port group's mean clock insertion is held within 10 ps of these figures
GRADE ?= 800
INSERTION_REFERENCE ?= doc/port_insertion.csv

.PHONY: own-checks scan-shift slvt-share gds-layers port-skew own-check-tests

own-checks: scan-shift slvt-share gds-layers port-skew lef-check lef-compare platform-check

scan-shift:
	timeout 3600 python3 scripts/scan_shift.py --netlist $(CHECK_NETLIST) --chains $(SCAN_DESCRIPTION) --work $(CHECKS_OWN)/scan_shift \
		--platform $(BUILD)/platform/asap7_m7

slvt-share:
	python3 scripts/slvt_share.py $(CHECK_NETLIST)

gds-layers:
	timeout 600 $(PYTHON_EXE) scripts/gds_layers.py $(CHECK_GDS) --outline $(CHECK_DEF) \
		--platform-map $(BUILD)/platform/asap7_m7/KLayout/asap7.lyp

# the tool's own messages stay in the log
port-skew:
	mkdir -p $(CHECKS_OWN)
	status=0; DESIGN_DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) PLATFORM_DIR=$(BUILD)/platform/asap7_m7 WORK=$(CHECKS_OWN)/port_skew \
		INSERTION_REFERENCE=$(INSERTION_REFERENCE) INSERTION_GRADE=$(GRADE) \
		timeout 1800 openroad -exit -no_init scripts/port_skew.tcl \
		> $(CHECKS_OWN)/port_skew.log 2>&1 || status=$$?; \
		grep -E '^(PASS|FAIL|port skew|clocks|parasitics|insertion reference| {5})' $(CHECKS_OWN)/port_skew.log || true; exit $$status

# every check above, and the four-state one, shown failing on spoiled inputs
own-check-tests:
	CHECK_NETLIST=$(CHECK_NETLIST) CHECK_DEF=$(CHECK_DEF) CHECK_SPEF=$(CHECK_SPEF) CHECK_GDS=$(CHECK_GDS) \
		SCAN_DESCRIPTION=$(SCAN_DESCRIPTION) LEF_VIEW=$(LEF_VIEW) LEF_TECH=$(LEF_TECH) \
		PLATFORM_DERIVED=$(PLATFORM_DERIVED) PLATFORM_KIT=$(PLATFORM_KIT) \
		LEF_REFERENCE=$(LEF_REFERENCE) INSERTION_REFERENCE=$(INSERTION_REFERENCE) GRADE=$(GRADE) \
		timeout 5400 bash tests/checks/own/run.sh $(CHECKS_OWN)/tests

# The platform's cell models exist only for RVT. The other flavours are the
# same models under their own names, and the clock gates (ICGx1, ICGx2) come with
# the bench, since the kit's models of them read wires that only timing checks drive.
KIT_VERILOG ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
$(CHECKS_OWN)/kit_cells.v:
	mkdir -p $(@D)
	for flavour in R L SL; do \
		for file in $(KIT_VERILOG)/asap7sc7p5t_*_RVT_TT_*.v $(KIT_VERILOG)/empty.v; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file; \
		done; \
	done | awk '/^module ICGx[12]_ASAP7_75t_R[ (]/ {skip = 1} !skip {print} /^endmodule/ {skip = 0}' > $@

endif
