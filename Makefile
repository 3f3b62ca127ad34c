# Amagasaki-LCE build, test and sign-off

SHELL := /bin/bash
export TMPDIR := /tmp
BUILD := build
THREADS ?= 8

-include mk/bench.mk
-include mk/flow.mk
-include mk/backend.mk
-include mk/top_backend.mk
-include mk/verify.mk
-include mk/targets.mk
-include mk/signoff.mk

.PHONY: ci lint-docs signoff-function signoff-early

# Checks run on every landing: documents, the bench with mutants, the bench against the balanced clock
# model and on the assertions' bad cases, the reset simulation on the RTL, the slice through placement
# with its floorplan check, and the constraints of both levels
CI_STEPS = lint-docs signoff-function bench-balanced bench-launch-bad bench-select-bad reset-sim-rtl \
	slice-place check-floorplan check-floorplan-bad signoff-early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "CI step failed: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

lint-docs:
	for file in doc/*.rst runs/*.rst; do /usr/bin/python3 -m docutils --halt=warning $$file /dev/null || exit 1; done

# Mutants are drawn at the top, whose bench covers every module of both levels.
signoff-function:
	signoff lock
	signoff run signoff/lce_slice.toml -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/ci_slice
	signoff run signoff/lce_top.toml -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/ci_top

signoff-early: slice-place top-synth
	signoff run signoff/lce_slice.toml -j $(THREADS) --early $(BUILD)/lce_slice/place.odb --out $(BUILD)/signoff/early_slice
	signoff run signoff/lce_top.toml -j $(THREADS) --early $(BUILD)/lce_top/synth/1_2_yosys.v --out $(BUILD)/signoff/early_top
