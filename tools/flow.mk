# build folder of the speed grade (the top Makefile sets it), platform and libraries the tools read
BUILD ?= build
TOOLS_PLATFORM ?= $(BUILD)/platform/asap7_m7
TOOLS_LIB_DIR = $(TOOLS_PLATFORM)/lib/NLDM
TOOLS_SLOW_LIBS = $(sort $(wildcard $(TOOLS_LIB_DIR)/asap7sc7p5t_*_RVT_SS_nldm_2* \
	$(TOOLS_LIB_DIR)/asap7sc7p5t_*_LVT_SS_nldm_2* $(TOOLS_LIB_DIR)/asap7sc7p5t_*_SLVT_SS_nldm_2*))
TOOLS_MACRO_LIBS = $(TOOLS_LIB_DIR)/fakeregfile_128x64.lib
TOOLS_THREADS ?= 4

# synthesis
GATESYN = gatesyn
SYNTH_DIR ?= $(BUILD)/synth
SYNTH_RTL = $(sort $(wildcard rtl/*.sv))

# the netlist is a product of its own, never an intermediate file that make removes
.PRECIOUS: $(SYNTH_DIR)/%.v

# $(call synth_run,TOP): synthesis of TOP with constraints/TOP.func.sdc into $(SYNTH_DIR)
synth_run = $(GATESYN) tools/synth.tcl out=$(SYNTH_DIR) top=$(1) sdc=constraints/$(1).func.sdc \
	platform=$(TOOLS_PLATFORM) threads=$(TOOLS_THREADS)

# simulation models of every cell flavour in the netlist, for gate-level runs
$(SYNTH_DIR)/cell_models.v: $(TOOLS_PLATFORM)/config.mk
	mkdir -p $(SYNTH_DIR)
	$(GATESYN) models --lib "$(TOOLS_SLOW_LIBS)" --macro-lib "$(TOOLS_MACRO_LIBS)" -o $@

# place and route: words for the ORFS make command line
LAYPNR = /usr/local/bin/laypnr
ORFS_TOOLS = OPENROAD_EXE=$(LAYPNR)

# the router's own session, for the hand-off views
ROUTER = timeout 1800 $(LAYPNR) -threads $(TOOLS_THREADS) -exit

# hold repair command of the routed-database ECO (flow/eco_hold.tcl)
ECO_REPAIR_TCL = tools/eco_repair.tcl

# simulation
POPPY = poppy
SIM = $(POPPY) sim
SIM_SEED ?= 1
SIM_FLAGS = --threads $(TOOLS_THREADS) --seed $(SIM_SEED)
SIM_RANDOM_START = --two-state=random:$(SIM_SEED) --two-state-module
SIM_NETLIST_FLAGS = -nospecify
VERILATE = $(POPPY) verilate

# equivalence of EQ_NETLIST (the synthesized netlist unless the flow names the placed one) with the RTL
EQCHECK = eqcheck
EQ_DIR ?= $(BUILD)/eqcheck
EQ_NETLIST ?= $(SYNTH_DIR)/sangli_mma.v
EQ_WALL_S ?= 3600
EQ_REMOVED_PORTS = scan_out

# The reference is the one that the synthesis run wrote from the RTL it read.
# The checker refuses paths through symbolic links (build is one) and inputs in
# its own folder, so it runs in the real folder with its inputs in in/. Where
# the reference holds x or undriven values, printed from its findings, the job
# lets those take any value (golden_x: dont_care). Exit 2 is no answer and
# fails like a difference.
# $(call eq_run,TOP,NETLIST[,JOB]): equivalence of NETLIST with the RTL of TOP, in $(EQ_DIR)/JOB (TOP by default)
define eq_run
	rm -rf $(EQ_DIR)/$(or $(3),$(1)) $@
	mkdir -p $(EQ_DIR)/$(or $(3),$(1))/in
	tclsh tools/eqcheck/drop_ports.tcl $(SYNTH_DIR)/$(1).ref.v $(EQ_DIR)/$(or $(3),$(1))/in/ref.v $(1) $(EQ_REMOVED_PORTS)
	cp $(SYNTH_DIR)/$(1).ref.v.boxes $(EQ_DIR)/$(or $(3),$(1))/in/ref.v.boxes
	tclsh tools/eqcheck/drop_ports.tcl $(2) $(EQ_DIR)/$(or $(3),$(1))/in/net.v $(1) $(EQ_REMOVED_PORTS)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/$(or $(3),$(1))/in/stages
	golden_x=free; \
	if grep -E '^(x|z|undriven|full_case|parallel_case) ' $(SYNTH_DIR)/$(1).ref.findings; then golden_x=dont_care; fi; \
	sed -e 's|@TOP@|$(1)|' -e "s|@GOLDEN_X@|$$golden_x|" -e 's|@WALL@|$(EQ_WALL_S)|' -e 's|@THREADS@|$(TOOLS_THREADS)|' \
		-e "s|@LIBS@|$(foreach lib,$(realpath $(TOOLS_SLOW_LIBS) $(TOOLS_MACRO_LIBS)),'$(lib)',)|; s|,\]|]|" \
		tools/eqcheck/job.yaml > $(EQ_DIR)/$(or $(3),$(1))/job.yaml
	status=0; cd $$(realpath $(EQ_DIR)/$(or $(3),$(1))) || exit 5; $(EQCHECK) --config job.yaml || status=$$?; \
	case $$status in 0) echo "equivalence: PASS";; 2) echo "equivalence: FAIL, no answer (exit 2)";; \
		*) echo "equivalence: FAIL (exit $$status)";; esac; \
	exit $$status
endef

# the top-level bench in the simulator, four states, every run of design.json
SIM_BENCH_DIR ?= $(BUILD)/sim_bench
sim-bench:
	mkdir -p $(SIM_BENCH_DIR)
	ls rtl/*.sv tb/models/*.v > $(SIM_BENCH_DIR)/files.f
	cat tb/bench.f >> $(SIM_BENCH_DIR)/files.f
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > $(SIM_BENCH_DIR)/runs.txt
	failed=0; while read -r run; do \
		log=$(SIM_BENCH_DIR)/$$(echo "$$run" | tr -d '+' | tr ' =' ',_').log; \
		if timeout 600 $(SIM) -f $(SIM_BENCH_DIR)/files.f --top sangli_mma_tb --timescale 1ns/1ps --seed $(SIM_SEED) \
			$$run +period_ns=1.25 > $$log 2>&1 && grep -q '^BENCH PASS' $$log; then echo "pass $$run"; \
		else echo "FAIL $$run"; failed=$$((failed + 1)); fi; \
	done < $(SIM_BENCH_DIR)/runs.txt; \
	[ $$failed -eq 0 ]
