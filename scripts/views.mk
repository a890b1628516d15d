# Own checks of the LEF view and of the seven-metal stack. Included by the top
# Makefile, or used alone with make -f scripts/views.mk TARGET.

ifndef VIEWS_CHECKS_MK
VIEWS_CHECKS_MK := 1

BUILD ?= build

FLOW_HOME ?= /opt/orfs/flow
CHECKS_OWN ?= $(BUILD)/checks_own
LEF_VIEW ?= $(BUILD)/handoff/sangli_mma.lef
LEF_DEF ?= $(BUILD)/pnr/results/asap7/sangli_mma/base/6_final.def
PLATFORM_DERIVED ?= $(BUILD)/platform/asap7_m7
PLATFORM_KIT ?= $(FLOW_HOME)/platforms/asap7
LEF_TECH ?= $(PLATFORM_DERIVED)/lef/asap7_tech_1x_201209.lef
NOTCH_PINS ?= doc/notch_pins.csv

.PHONY: lef-check lef-compare platform-check

# The tool's own messages stay in the log. A run that stops without its verdict fails.
lef-check:
	mkdir -p $(CHECKS_OWN)/lef
	status=0; LEF_VIEW=$(LEF_VIEW) DESIGN_DEF=$(LEF_DEF) TECH_LEF=$(LEF_TECH) NOTCH_PINS_CSV=$(NOTCH_PINS) \
		WORK=$(CHECKS_OWN)/lef timeout 600 openroad -exit -no_init scripts/check_lef.tcl \
		> $(CHECKS_OWN)/lef/check.log 2>&1 || status=$$?; \
	grep -E '^(ok|FAIL|lef view)' $(CHECKS_OWN)/lef/check.log || true; \
	if [ $$status -eq 0 ] && ! grep -q '^lef view: PASS$$' $(CHECKS_OWN)/lef/check.log; then status=1; fi; \
	if [ $$status -ne 0 ] && ! grep -q '^lef view: .*FAIL' $(CHECKS_OWN)/lef/check.log; then \
		echo "lef view: FAIL, stopped with exit $$status, see $(CHECKS_OWN)/lef/check.log"; fi; \
	exit $$status

# every grade drops into the chip floorplan with the abstract of the 800 MHz grade
LEF_REFERENCE ?= doc/lef_abstract.txt
lef-compare:
	python3 scripts/lef_compare.py $(LEF_VIEW) $(LEF_REFERENCE)

platform-check:
	python3 scripts/check_platform.py --kit $(PLATFORM_KIT) --derived $(PLATFORM_DERIVED)

endif
