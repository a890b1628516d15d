# Hand-off timing models against the routed block. Included by the top
# Makefile, or used alone with make -f scripts/timing_model.mk timing-model-check.

ifndef TIMING_MODEL_MK
TIMING_MODEL_MK := 1

BUILD ?= build

CHECKS_OWN ?= $(BUILD)/checks_own
TIMING_MODEL_WORK ?= $(CHECKS_OWN)/timing_model
TIMING_MODEL_PLATFORM ?= $(BUILD)/platform/asap7_m7
TIMING_MODEL_NETLIST ?= $(BUILD)/pnr/results/asap7/sangli_mma/base/6_final.v
TIMING_MODEL_VIEWS ?= $(BUILD)/handoff
TIMING_MODEL_SPEF_DIR ?= $(TIMING_MODEL_VIEWS)
TIMING_MODEL_SDC_DIR ?= constraints
TIMING_MODEL_MODES ?= func shift
TIMING_MODEL_CORNERS ?= ss ff
TIMING_MODEL_OPTIMISM ?= 2
TIMING_MODEL_PESSIMISM ?= 25
TIMING_MODEL_OPENROAD ?= openroad
TIMING_MODEL_STA ?= sta

TIMING_MODEL_BLOCKS := $(foreach mode,$(TIMING_MODEL_MODES),$(foreach corner,$(TIMING_MODEL_CORNERS),\
	$(TIMING_MODEL_WORK)/block_$(mode)_$(corner).slack))

.PHONY: timing-model-check $(TIMING_MODEL_BLOCKS)

# Each mode and corner: the block in a session of its own, then its view in a
# small top. A session that stops without its verdict fails.
timing-model-check: $(TIMING_MODEL_BLOCKS)
	status=0; \
	for mode in $(TIMING_MODEL_MODES); do for corner in $(TIMING_MODEL_CORNERS); do \
		view=sangli_mma_$$corner.lib; [ $$mode = func ] || view=sangli_mma_$${mode}_$$corner.lib; \
		MODEL_ROLE=model MODEL_CORNER=$$corner MODEL_SDC=$(TIMING_MODEL_SDC_DIR)/sangli_mma.$$mode.sdc \
		MODEL_LIB=$(TIMING_MODEL_VIEWS)/$$view MODEL_BLOCK=$(TIMING_MODEL_WORK)/block_$${mode}_$$corner.slack \
		MODEL_WORK=$(TIMING_MODEL_WORK)/$${mode}_$$corner MODEL_OPTIMISM=$(TIMING_MODEL_OPTIMISM) MODEL_PESSIMISM=$(TIMING_MODEL_PESSIMISM) \
		timeout 600 $(TIMING_MODEL_STA) -no_splash -no_init -exit scripts/check_timing_model.tcl \
			> $(TIMING_MODEL_WORK)/model_$${mode}_$$corner.log 2>&1 || status=1; \
		cat $(TIMING_MODEL_WORK)/model_$${mode}_$$corner.log; \
		grep -q '^timing model: .* PASS,' $(TIMING_MODEL_WORK)/model_$${mode}_$$corner.log || status=1; \
	done; done; \
	echo "timing model: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# the block is timed afresh on every run, so a missing input fails here
$(TIMING_MODEL_BLOCKS): $(TIMING_MODEL_WORK)/block_%.slack:
	rm -f $@
	mkdir -p $(@D)
	mode=$(word 1,$(subst _, ,$*)); corner=$(word 2,$(subst _, ,$*)); \
	MODEL_ROLE=block MODEL_CORNER=$$corner MODEL_SDC=$(TIMING_MODEL_SDC_DIR)/sangli_mma.$$mode.sdc \
	MODEL_PLATFORM=$(TIMING_MODEL_PLATFORM) MODEL_NETLIST=$(TIMING_MODEL_NETLIST) \
	MODEL_SPEF=$(TIMING_MODEL_SPEF_DIR)/sangli_mma_$$corner.spef MODEL_OUT=$@ \
	timeout 1800 $(TIMING_MODEL_OPENROAD) -exit -no_init scripts/check_timing_model.tcl > $(@:.slack=.log) 2>&1 \
		|| { tail -5 $(@:.slack=.log); exit 1; }
	tail -1 $(@:.slack=.log)

endif
