# make -f tb/unit/lane.mk, from the repository root

LANE_BUILD ?= build/lane
LANE_SEED ?= 1
LANE_RANDOM ?= 2000
LANE_CHAINS ?= 2000

lane_sources := rtl/mma_lane.sv tb/unit/mma_lane_tb.sv
lane_vectors := tests/cases/dot2_vectors.hex

.PHONY: lane lane-lint

lane: $(LANE_BUILD)/obj/lane_tb $(LANE_BUILD)/chains.hex $(lane_vectors)
	$(LANE_BUILD)/obj/lane_tb +verilator+seed+$(LANE_SEED) +verilator+rand+reset+2 \
	  +random=$(LANE_RANDOM) +vectors=$(lane_vectors) +chains=$(LANE_BUILD)/chains.hex

lane-lint:
	verilator --lint-only -Wall rtl/mma_lane.sv

$(LANE_BUILD)/obj/lane_tb: $(lane_sources)
	mkdir -p $(LANE_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 \
	  --top-module mma_lane_tb --Mdir $(LANE_BUILD)/obj -o lane_tb $(lane_sources)

# Whole elements from the model, one line a step with that step's own value
# and flags. About a third of the steps are aimed at the running accumulator
# so that chains cancel and round near it. Overflows, infinities and NaNs are
# rare after step 0 because they stick to the rest of the element.
define lane_chain_script
import random
import sys
sys.path.insert(0, "model")
import mma_model as model

count = int(sys.argv[1])
rng = random.Random(int(sys.argv[2]))
weights = [weight for weight, _ in model.FAMILIES]
generators = [generator for _, generator in model.FAMILIES]
special = ("infinity", "nan", "overflow")
finite_weights = [0 if any(word in generator.__name__ for word in special) else weight for weight, generator in model.FAMILIES]

def aimed(accumulator):
    sign, kind, exponent, _ = model.decode(accumulator, model.FP32)
    if kind != model.NORMAL:
        exponent = rng.randint(-20, 20)
    a0, b0 = model.product_near(rng, exponent + rng.randint(-2, 1), sign ^ rng.choice((1, 1, 0)))
    a1, b1 = model.product_near(rng, exponent - rng.randint(0, 30))
    return a0, a1, b0, b1

for _ in range(count):
    c = rng.choices(generators, weights)[0](rng)[4] & 0xFFFFFFFF
    accumulator = c
    a_row = []
    b_column = []
    lines = []
    for step in range(8):
        if rng.randrange(3) == 0:
            a0, a1, b0, b1 = aimed(accumulator)
        else:
            choice = weights if step == 0 or rng.randrange(16) == 0 else finite_weights
            a0, a1, b0, b1 = (value & 0xFFFF for value in rng.choices(generators, choice)[0](rng)[:4])
        d, flags = model.dot2(a0, a1, b0, b1, accumulator)
        lines.append(f"{a1:04x}{a0:04x}{b1:04x}{b0:04x}{accumulator:08x}{d:08x}{flags:x}")
        a_row += [a0, a1]
        b_column += [b0, b1]
        accumulator = d
    assert model.element(a_row, b_column, c)[0] == accumulator
    print("\n".join(lines))
endef
export lane_chain_script

$(LANE_BUILD)/chains.hex: model/mma_model.py tb/unit/lane.mk
	mkdir -p $(LANE_BUILD)
	python3 -c "$$lane_chain_script" $(LANE_CHAINS) $(LANE_SEED) > $@
