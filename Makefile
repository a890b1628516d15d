# Sangli-MMA build. Run from the repository root; results go to build/, to
# build-937/ for the 937.5 MHz grade (make GRADE=937 ...), to build-compact/ for the
# compact-outline level (make GRADE=compact ...), or to build-937-compact/ for the
# 937.5 MHz grade on the compact outline (make GRADE=937-compact ...).

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
TOP := sangli_mma

# Speed grade: 800 (800 MHz, the default build) or 937 (937.5 MHz), each built into
# a folder of its own from the same RTL, floorplan and constraints. flow/grade_GRADE.mk
# holds what the grade changes: the core clock's period and the macros' clock tap.
# GRADE=compact builds the level sangli_mma-compact: the 800 MHz grade's netlist on a
# smaller outline, whose settings flow/grade_compact.mk adds to the 800 MHz grade's.
# GRADE=937-compact builds the level sangli_mma-937-compact: the 937.5 MHz grade's netlist
# on the same outline (flow/grade_937-compact.mk). Both compact levels read the outline's
# settings from one file, flow/compact_outline.mk.
GRADE ?= 800
ifeq ($(GRADE),800)
BUILD := build
VARIANT :=
else ifeq ($(GRADE),937)
BUILD := build-937
VARIANT := -937
else ifeq ($(GRADE),compact)
BUILD := build-compact
VARIANT := -compact
else ifeq ($(GRADE),937-compact)
BUILD := build-937-compact
VARIANT := -937-compact
else
$(error GRADE is 800, 937, compact or 937-compact, not '$(GRADE)')
endif
GRADE_MK := flow/grade_$(GRADE).mk
# the settings that synthesis reads: the clock grade's file (each compact level has its
# clock grade's netlist: compact the 800 MHz grade's, 937-compact the 937.5 MHz grade's)
SYNTH_MK := flow/grade_$(patsubst compact,800,$(patsubst %-compact,%,$(GRADE))).mk
# settings files that a grade's file includes beside its clock grade's add themselves to
# STAMPED_MK (flow/compact_outline.mk), and the placement stamp hashes them
STAMPED_MK :=
include $(GRADE_MK)
export GRADE BUILD
PLATFORM_OUT := $(BUILD)/platform/asap7_m7
MACRO_LIB := $(BUILD)/platform/macro/fakeregfile_128x64.lib
THREADS ?= 8

include tools/flow.mk

RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc
FLOW_SCRIPTS := $(filter-out flow/view_% flow/timing_classes.tcl,$(sort $(wildcard flow/*.tcl))) flow/config.mk \
	$(sort $(SYNTH_MK) $(GRADE_MK) $(STAMPED_MK)) doc/notch_pins.csv
# one sign-off configuration for every level; the variant names the level (sangli_mma,
# sangli_mma-937, sangli_mma-compact or sangli_mma-937-compact) and its settings file
SIGNOFF := signoff run signoff/$(TOP).toml $(if $(VARIANT),-D variant=$(VARIANT))

ORFS_RESULTS := $(BUILD)/pnr/results/asap7/$(TOP)/base
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	$(ORFS_TOOLS) YOSYS_EXE=$$(command -v yosys) NUM_CORES=$(THREADS) "DONT_USE_CELLS=$(DONT_USE)"

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage is redone when its inputs' content changes, not
# their dates.
define stamp
$(BUILD)/stamps/$(1).sha: FORCE $(3)
	@mkdir -p $(BUILD)/stamps
	@cat $(2) | sha256sum > $$@.$$$$$$$$; if cmp -s $$@.$$$$$$$$ $$@; then rm $$@.$$$$$$$$; else mv $$@.$$$$$$$$ $$@; fi
endef

.PHONY: power-report timing-classes signoff grt route build-compare build-recorded drc-draws drc-coverage handoff sim-bench all platform synth place floorplan-check check-tests equivalence equivalence-final bench function early \
	test unit unit-lane model-test ci picture clean FORCE
FORCE:

all: place

# the project's own checks of the routed design and of the views
include tools/checks.mk
include scripts/views.mk
include scripts/timing_model.mk

# seven-metal platform, derived from the kit by removal
$(eval $(call stamp,platform,flow/platform.tcl))
platform: $(PLATFORM_OUT)/config.mk $(MACRO_LIB)
$(PLATFORM_OUT)/config.mk: $(BUILD)/stamps/platform.sha
	rm -rf $(PLATFORM_OUT)
	tclsh flow/platform.tcl $(PLATFORM_OUT)

# register file Liberty for sign-off, without the kit's placeholder power tables
$(MACRO_LIB): scripts/macro_lib.py
	mkdir -p $(@D)
	python3 scripts/macro_lib.py $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $@

# synthesis at the slow corner
$(eval $(call stamp,synth,tools/synth.tcl tools/flow.mk $(RTL) $(SDC) $(SYNTH_MK) flow/platform.tcl))
synth: $(BUILD)/synth/$(TOP).v
$(BUILD)/synth/$(TOP).v: $(BUILD)/stamps/synth.sha $(PLATFORM_OUT)/config.mk
	mkdir -p $(SYNTH_DIR)
	$(call synth_run,$(TOP)) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	cat $(SYNTH_DIR)/summary.txt

# floorplan, power grid, scan flops and placement, from a clean flow folder
# whenever any input changed
$(eval $(call stamp,place,$(FLOW_SCRIPTS) $(SDC) $(BUILD)/synth/$(TOP).v,$(BUILD)/synth/$(TOP).v))
place: $(ORFS_RESULTS)/3_place.def
$(ORFS_RESULTS)/3_place.def: $(BUILD)/stamps/place.sha $(BUILD)/synth/$(TOP).v
	rm -rf $(BUILD)/pnr/results $(BUILD)/pnr/logs $(BUILD)/pnr/reports $(BUILD)/pnr/objects
	$(ORFS) place 2>&1 | tee $(BUILD)/place.log | grep -E '^(Elapsed|Error|\[ERROR)|FAIL' || true
	test -f $@

# clock tree and routing; each clock port's delay set on the routed database, so that the port
# groups' mean insertion meets the level's reference (flow/eco_insertion.tcl, reported in
# eco_insertion.log); the hold ECO of both modes, the port paths again one corner a session,
# then fill and the GDS; the routed database is timed in each mode at each corner before and
# after the hold ECO (eco_before.txt, eco_after.txt)
ORFS_REPORTS := $(BUILD)/pnr/reports/asap7/$(TOP)/base
ECO_HOLD_MARGIN ?= 12
ECO_PORT_HOLD_MARGIN ?= 20
ECO := ECO_PLATFORM=$(PLATFORM_OUT) ECO_RESULTS=$(ORFS_RESULTS) ECO_REPORTS=$(ORFS_REPORTS) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PORT_HOLD_MARGIN=$(ECO_PORT_HOLD_MARGIN) ECO_REPAIR_TCL=$(ECO_REPAIR_TCL) DONT_USE_CELLS="$(DONT_USE)"
# the insertion ECO leaves a clock whose groups are within INSERTION_BAND ps of the reference,
# and stops the build when one is left over INSERTION_LIMIT ps off, the port skew check's window;
# it may give each of a clock's first two buffers another of the sizes, in three threshold
# voltages, within the tree builder's slew target of 60 ps at SS, and its chains hold up to
# three buffers of the chain cells, whose delays at SS and FF differ
INSERTION_SIZES := $(foreach vt,R L SL,$(foreach size,4f 6f 8 10 12f 16f,BUFx$(size)_ASAP7_75t_$(vt)))
INSERTION := INSERTION_REFERENCE=$(INSERTION_REFERENCE) INSERTION_GRADE=$(GRADE) INSERTION_BAND=5 INSERTION_LIMIT=10 \
	INSERTION_TOP=2 INSERTION_SIZES="$(INSERTION_SIZES)" INSERTION_SLEW=60 \
	INSERTION_CHAIN=3 INSERTION_CELLS="BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R \
	BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL"
define eco_report
	status=0; for mode in func shift; do \
		for corner in slow typical fast; do \
			$(ECO) ECO_DB=$(ORFS_RESULTS)/$(1).odb ECO_WORK=$(ORFS_REPORTS) ECO_MODE=$$mode ECO_CORNER=$$corner \
				$(ROUTER) flow/eco_report.tcl > $(ORFS_REPORTS)/$(2)_$${mode}_$$corner.log 2>&1 & \
		done; \
		for job in $$(jobs -p); do wait $$job || status=1; done; \
	done; \
	grep -h '^eco report:' $(ORFS_REPORTS)/$(2)_*.log > $(ORFS_REPORTS)/$(2).txt; \
	grep -hE '^eco report: [a-z]+ [A-Z]+ setup ' $(ORFS_REPORTS)/$(2).txt; \
	[ $$status -eq 0 ] && [ $$(grep -cE '^eco report: [a-z]+ [A-Z]+ setup ' $(ORFS_REPORTS)/$(2).txt) -eq 6 ]
endef
# The flow's make redoes every stage from synthesis unless told that the netlist
# is up to date, and after the ECO only the steps past routing run.
ORFS_KEEP := -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.sdc
# clock tree and global route only, to judge a floorplan before detailed routing
grt: $(ORFS_RESULTS)/3_place.def
	$(ORFS) $(ORFS_KEEP) grt 2>&1 | tee $(BUILD)/grt.log | grep -E '^(Elapsed|Error|\[ERROR)|FAIL' || true
	test -f $(ORFS_RESULTS)/5_1_grt.odb

route: $(ORFS_RESULTS)/6_final.gds
$(ORFS_RESULTS)/6_final.gds: $(ORFS_RESULTS)/3_place.def
	$(ORFS) $(ORFS_KEEP) route 2>&1 | tee $(BUILD)/route.log | grep -E '^(Elapsed|Error|\[ERROR)|FAIL' || true
	test -f $(ORFS_RESULTS)/5_route.odb
	$(ECO) $(INSERTION) $(ROUTER) flow/eco_insertion.tcl > $(BUILD)/eco_insertion.log 2>&1 \
		|| { tail -20 $(BUILD)/eco_insertion.log; exit 1; }
	grep -E '^eco insertion: .*(routed|top buffers|chosen|no change|no size|as changed|off the reference)' $(BUILD)/eco_insertion.log
	cp $(ORFS_RESULTS)/5_route.odb $(ORFS_RESULTS)/5_route_before_eco.odb
	$(call eco_report,5_route_before_eco,eco_before)
	for mode in func shift; do \
		$(ECO) ECO_MODE=$$mode $(ROUTER) flow/eco_hold.tcl > $(BUILD)/eco_$$mode.log 2>&1 || { tail -20 $(BUILD)/eco_$$mode.log; exit 1; }; \
		grep '^eco:' $(BUILD)/eco_$$mode.log; \
	done
	for mode in func shift; do for corner in fast slow; do \
		$(ECO) ECO_MODE=$$mode ECO_CORNER=$$corner $(ROUTER) flow/eco_port_hold.tcl > $(BUILD)/eco_ports_$${mode}_$$corner.log 2>&1 \
			|| { tail -20 $(BUILD)/eco_ports_$${mode}_$$corner.log; exit 1; }; \
		grep -E '^eco ports: [a-z]+ mode' $(BUILD)/eco_ports_$${mode}_$$corner.log; \
	done; done
	$(call eco_report,5_route,eco_after)
	$(ORFS) do-finish do-gds 2>&1 | tee $(BUILD)/finish.log | grep -E '^(Elapsed|Error|\[ERROR)|FAIL' || true
	test -f $@

# hand-off views: GDS, LEF abstract, timing models, netlist, parasitics, SDC, scan chains
HANDOFF := $(BUILD)/handoff
VIEWS := VIEW_PLATFORM=$(PLATFORM_OUT) VIEW_RESULTS=$(ORFS_RESULTS) VIEW_OUT=$(HANDOFF) \
	VIEW_WORK=$(BUILD)/views VIEW_SDC=constraints/$(TOP).func.sdc
handoff: $(ORFS_RESULTS)/6_final.gds
	mkdir -p $(HANDOFF) $(BUILD)/views
	for corner in slow fast; do $(VIEWS) VIEW_CORNER=$$corner $(ROUTER) flow/view_parasitics.tcl; done
	for mode in func shift; do for corner in slow fast; do \
		$(VIEWS) VIEW_MODE=$$mode VIEW_CORNER=$$corner $(ROUTER) flow/view_timing.tcl; \
	done; done
	for mode in func shift; do $(VIEWS) VIEW_MODE=$$mode $(ROUTER) flow/view_sdc.tcl; done
	for view in lef netlist scan; do $(VIEWS) $(ROUTER) flow/view_$$view.tcl; done
	klayout -zz -r flow/view_gds.py -rd source=$(ORFS_RESULTS)/6_final.gds -rd target=$(HANDOFF)/$(TOP).gds

# setup endpoints of the func mode at SS sorted by class, on the routed database or CLASS_DB
CLASS_DB ?= $(ORFS_RESULTS)/6_final.odb
CLASS_SLACK_MAX ?= 100
timing-classes:
	mkdir -p $(BUILD)/classes
	CLASS_PLATFORM=$(PLATFORM_OUT) CLASS_DB=$(CLASS_DB) CLASS_OUT=$(BUILD)/classes/endpoints.tsv \
		CLASS_SLACK_MAX=$(CLASS_SLACK_MAX) $(ROUTER) flow/timing_classes.tcl > $(BUILD)/classes/timing.log 2>&1 \
		|| { tail -20 $(BUILD)/classes/timing.log; exit 1; }
	grep '^timing classes:' $(BUILD)/classes/timing.log
	python3 scripts/timing_classes.py $(BUILD)/classes/endpoints.tsv

# own checks of the placed design against the floorplan and scan targets
floorplan-check: $(ORFS_RESULTS)/3_place.def
	PLACED_DEF=$< PLATFORM_DIR=$(PLATFORM_OUT) openroad -exit -no_init scripts/check_floorplan.tcl

# power of the routed block at the workload by class, unit, clock gate and tree level,
# from the per-instance power and activity of a sign-off run (POWER_SIGNOFF, the
# whole run's folder by default, or that of a run with --only power)
POWER_SIGNOFF ?= $(BUILD)/signoff/$(TOP)
power-report:
	mkdir -p $(BUILD)/power
	python3 scripts/power_report.py --signoff $(POWER_SIGNOFF) --netlist $(ORFS_RESULTS)/6_final.v \
		--libs "$(wildcard $(PLATFORM_OUT)/lib/NLDM/asap7sc7p5t_*_SS_nldm_2*)" \
		--out $(BUILD)/power/report.txt --gates $(BUILD)/power/gates.tsv

# the final DEF, netlist and GDS against another build of the same level (BUILD_REFERENCE,
# its flow results folder): DEF and netlist byte for byte, the GDS but for its header dates
BUILD_REFERENCE ?=
build-compare: $(ORFS_RESULTS)/6_final.gds
	python3 scripts/build_compare.py $(if $(BUILD_REFERENCE),$(BUILD_REFERENCE),$(error BUILD_REFERENCE names no folder)) $(ORFS_RESULTS)

# the build's final DEF, netlist and GDS (header dates blanked) against the hashes that
# run 31 recorded for the level's release build
build-recorded: $(ORFS_RESULTS)/6_final.gds
	python3 scripts/build_compare.py --recorded runs/release-builds.csv $(TOP)$(VARIANT) $(ORFS_RESULTS)

# sign-off's drc in draws of their own, one a seed in DRC_SEEDS ('default' for the draw
# without a seed), each with a committed record in runs/drc/LEVEL/, and the coverage that the
# records give (scripts/drc_draws.sh; DRC_DRAWS and DRC_JOBS set draws side by side and jobs)
DRC_SEEDS ?= default
DRC_RECORDS := runs/drc/$(TOP)$(VARIANT)
drc-draws: build-recorded
	scripts/drc_draws.sh $(TOP)$(VARIANT) $(BUILD) $(DRC_RECORDS) $(DRC_SEEDS)
drc-coverage:
	python3 scripts/drc_windows.py coverage $(if $(filter -compact -937-compact,$(VARIANT)),--count 41 \
		--notch 100.224 61.020 17 12,--count 59 --notch 123.984 75.600 21 14) \
		$(if $(filter -937-compact,$(VARIANT)),,--recorded runs/release-builds.csv) $(wildcard $(DRC_RECORDS)/*.txt)

# the same check is seen to fail on spoiled copies of the placed design
check-tests: $(ORFS_RESULTS)/3_place.def
	PLATFORM_DIR=$(PLATFORM_OUT) tclsh tests/checks/run.tcl $< $(BUILD)/checks

# equivalence of the placed netlist with the RTL
$(BUILD)/pnr/$(TOP)_placed.v: $(ORFS_RESULTS)/3_place.def
	DESIGN_DEF=$< NETLIST=$@ openroad -exit -no_init flow/write_netlist.tcl > $(BUILD)/pnr/write_netlist.log 2>&1
equivalence: $(EQ_DIR)/$(TOP).pass
$(EQ_DIR)/$(TOP).pass: $(BUILD)/pnr/$(TOP)_placed.v $(BUILD)/synth/$(TOP).v
	$(call eq_run,$(TOP),$(BUILD)/pnr/$(TOP)_placed.v)
	touch $@

# the same for the final netlist, with scan, clock tree and hold buffers
$(BUILD)/pnr/$(TOP)_final.v: $(ORFS_RESULTS)/6_final.gds
	DESIGN_DEF=$(ORFS_RESULTS)/6_final.def NETLIST=$@ openroad -exit -no_init flow/write_netlist.tcl \
		> $(BUILD)/pnr/write_final_netlist.log 2>&1
equivalence-final: $(EQ_DIR)/$(TOP)_final.pass
$(EQ_DIR)/$(TOP)_final.pass: $(BUILD)/pnr/$(TOP)_final.v $(BUILD)/synth/$(TOP).v
	$(call eq_run,$(TOP),$(BUILD)/pnr/$(TOP)_final.v,$(TOP)_final)
	touch $@

# sign-off: the function group, and the constraints and taps before routing
function: $(MACRO_LIB)
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function
bench: $(MACRO_LIB)
	$(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff/bench
early: $(ORFS_RESULTS)/3_place.def $(MACRO_LIB)
	$(SIGNOFF) --early $< --out $(BUILD)/signoff/early

# the whole sign-off of the routed design, with the hand-off views; a release
# run passes SIGNOFF_FLAGS=--record to renew runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: handoff $(MACRO_LIB)
	status=0; \
	$(SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(TOP) 2>&1 | tee $(BUILD)/signoff.log || status=1; \
	$(MAKE) --no-print-directory own-checks fourstate timing-model-check equivalence-final || status=1; \
	exit $$status

# the model against the reference's cases, and the unit benches
model-test:
	python3 -m pytest -q tests
unit: unit-lane unit-ctrl_ring unit-ctrl_flow unit-engine_mma unit-engine_mma6
unit-lane:
	$(MAKE) --no-print-directory -f tb/unit/lane.mk lane

# unit benches of the control and engine units, each built from the RTL it needs
UNIT_ctrl_ring := rtl/mma_sync.sv rtl/mma_reset_sync.sv rtl/mma_clock_mux.sv rtl/mma_ring.sv rtl/mma_status.sv \
	tb/models/INVx2_ASAP7_75t_R.v tb/models/AO22x2_ASAP7_75t_R.v
UNIT_ctrl_flow := rtl/mma_sync.sv rtl/mma_reset_sync.sv rtl/mma_op_queue.sv rtl/mma_write_path.sv \
	rtl/mma_readout.sv rtl/mma_regfile_bank.sv tb/models/fakeregfile_128x64.v
UNIT_engine_mma := $(RTL) $(wildcard tb/models/*.v)
# the engine bench at six lanes, through a top that sets the parameter
UNIT_engine_mma6 := tb/unit/engine_mma_tb.sv $(UNIT_engine_mma)
unit-%:
	mkdir -p $(BUILD)/unit/$*
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module $*_tb \
		-Mdir $(BUILD)/unit/$*/obj -o sim tb/unit/$*_tb.sv $(UNIT_$*) > $(BUILD)/unit/$*/build.log 2>&1 \
		|| { tail -20 $(BUILD)/unit/$*/build.log; exit 1; }
	timeout 300 $(BUILD)/unit/$*/obj/sim > $(BUILD)/unit/$*/run.log 2>&1 || { tail -20 $(BUILD)/unit/$*/run.log; exit 1; }
	grep -v '^- ' $(BUILD)/unit/$*/run.log | tail -2

test: model-test unit

# layout picture, drawn large and scaled down so that cells show
IMAGE_LEFS = TECH_LEF=$(PLATFORM_OUT)/lef/asap7_tech_1x_201209.lef \
	SC_LEF="$(wildcard $(PLATFORM_OUT)/lef/asap7sc7p5t_28_*_1x_220121a.lef)" \
	ADDITIONAL_LEFS=$(PLATFORM_OUT)/lef/fakeregfile_128x64.lef
# of the 800 MHz grade as placed.png and final.png, of another as placed-GRADE.png
PICTURE_SUFFIX := $(if $(filter 800,$(GRADE)),,-$(GRADE))
picture: doc/images/placed$(PICTURE_SUFFIX).png doc/images/final$(PICTURE_SUFFIX).png
doc/images/placed$(PICTURE_SUFFIX).png: $(ORFS_RESULTS)/3_place.def
doc/images/final$(PICTURE_SUFFIX).png: $(ORFS_RESULTS)/6_final.gds
doc/images/%.png:
	$(IMAGE_LEFS) IMAGE_DEF=$(ORFS_RESULTS)/$(if $(findstring final,$*),6_final,3_place).def IMAGE_FILE=$(BUILD)/$*_2400.png \
		IMAGE_WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/image.tcl > $(BUILD)/picture_$*.log 2>&1
	convert $(BUILD)/$*_2400.png -resize 800x -colors 64 -strip $@

# what CI runs on every landing, with the 937.5 MHz grade's placement and early sign-off,
# and each compact-outline level's placement, floorplan check and early sign-off
ci: test function place floorplan-check check-tests equivalence early
	$(MAKE) --no-print-directory GRADE=937 place early
	$(MAKE) --no-print-directory GRADE=compact place floorplan-check early
	$(MAKE) --no-print-directory GRADE=937-compact place floorplan-check early

clean:
	rm -rf $(BUILD)/*
