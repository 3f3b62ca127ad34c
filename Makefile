# Amagasaki-LCE build, test and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build
THREADS ?= 8

-include mk/bench.mk
-include mk/flow.mk
-include mk/backend.mk

.PHONY: ci check-ci lint-docs signoff-function signoff-early

# Checks run on every landing
ci: lint-docs signoff-function slice-gpl check-floorplan check-floorplan-bad signoff-early

lint-docs:
	for file in doc/*.rst runs/*.rst; do /usr/bin/python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

signoff-function:
	signoff lock
	signoff run signoff/lce_slice.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_slice
	signoff run signoff/lce_top.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_top

signoff-early: slice-gpl top-synth
	signoff run signoff/lce_slice.toml -j $(THREADS) --early $(BUILD)/lce_slice/3_place_global.odb --out $(BUILD)/signoff/early_slice
	signoff run signoff/lce_top.toml -j $(THREADS) --early $(BUILD)/lce_top/1_synth.v --out $(BUILD)/signoff/early_top
