# ==========================================================================
# Makefile : checks, flow and hand-off views of Malachite-ROC
# ==========================================================================

SHELL   := /bin/bash
THREADS ?= 4
OUT     ?= build

export TMPDIR := /tmp

.PHONY: all ci lock bench bench-top bench-slice mutants mutants-top mutants-slice early early-slice early-top

all: flow-slice

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci: bench mutants flow-ci check-floorplan-fault early reset-xcheck reset-xcheck-fault

# --------------------------------------------------------------------------
# Function
# --------------------------------------------------------------------------

lock:
	signoff lock

bench: bench-top bench-slice

bench-top:
	signoff run signoff/roc_top.toml -j $(THREADS) --only lock,design,bench --out $(OUT)/signoff/bench_top

bench-slice:
	signoff run signoff/roc_slice.toml -j $(THREADS) --only lock,design,bench --out $(OUT)/signoff/bench_slice

# Mutants repeat the bench many times and use more cores than the flow
MUTANT_THREADS ?= 8

mutants: mutants-top mutants-slice

mutants-top:
	signoff run signoff/roc_top.toml -j $(MUTANT_THREADS) --only mutants --out $(OUT)/signoff/mutants_top

mutants-slice:
	signoff run signoff/roc_slice.toml -j $(MUTANT_THREADS) --only mutants --out $(OUT)/signoff/mutants_slice

# --------------------------------------------------------------------------
# Constraints on the placed slice and the synthesized top
# --------------------------------------------------------------------------

early: early-slice early-top

early-slice: $(OUT)/flow/roc_slice/scan_stitch.odb
	signoff run signoff/roc_slice.toml -j $(THREADS) --early $< --out $(OUT)/signoff/early_slice

early-top: $(OUT)/flow/roc_top/synth.v $(OUT)/flow/roc_slice/roc_slice.lef
	signoff run signoff/roc_top.toml -j $(THREADS) -D slice_dir=$(OUT)/flow/roc_slice --early $< \
	  --out $(OUT)/signoff/early_top

# --------------------------------------------------------------------------
# Flow and protocol models
# --------------------------------------------------------------------------

FLOW_OUT   := $(OUT)/flow
FLOW_CORES := $(THREADS)

include flow/flow.mk
include flow/backend.mk
include model/model.mk
include checks.mk
