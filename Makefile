# Ouistreham-PBW build and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := all

SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 8
OUT := build/signoff

include flow/pbw_slice/flow.mk
include flow/pbw_top/flow.mk

.PHONY: all bench bench-slice bench-top early early-slice early-top ci signoff signoff-slice signoff-top clean

all: slice-place top-place

# Bench on the RTL at both levels
bench: bench-top bench-slice

bench-top:
	$(SIGNOFF) run signoff/pbw_top.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(OUT)/bench_top

bench-slice:
	$(SIGNOFF) run signoff/pbw_slice.toml -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(OUT)/bench_slice

# Constraints and taps before routing
early: early-slice early-top

early-slice: slice-place
	$(SIGNOFF) run signoff/pbw_slice.toml -j $(SIGNOFF_JOBS) --early $(SLICE_PLACED_ODB) --out $(OUT)/early_slice

early-top: top-synth
	$(SIGNOFF) run signoff/pbw_top.toml -j $(SIGNOFF_JOBS) --early $(TOP_EARLY_INPUT) --out $(OUT)/early_top

# Whole sign-off of both levels, slice first
signoff: signoff-slice signoff-top

signoff-slice:
	$(SIGNOFF) run signoff/pbw_slice.toml -j $(SIGNOFF_JOBS) --out $(OUT)/pbw_slice

signoff-top: signoff-slice
	$(SIGNOFF) run signoff/pbw_top.toml -j $(SIGNOFF_JOBS) --out $(OUT)/pbw_top

clean:
	rm -rf build/pbw_slice build/pbw_top build/signoff
