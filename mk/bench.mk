# Bench vectors and quick bench runs with Verilator, outside signoff

# This file is included ahead of the root Makefile's own targets, which keep the default goal
bench_default_goal := $(.DEFAULT_GOAL)

BENCH_DIR ?= build/verif/bench
BENCH_FORCED ?= $(foreach cycles,12 21 30,$(foreach order,together control core,forced_$(cycles)_$(order)))
BENCH_TESTS ?= workload short resets powerup errors tables protocol contexts restarts restarts_ready pulses \
	$(BENCH_FORCED)
BENCH_PERIOD_NS ?= 0.9434
BENCH_RTL ?= $(sort $(wildcard rtl/*.v))
BENCH_MODELS ?= $(sort $(wildcard sim/*.v))

# The flags that signoff builds the bench with, so that run times compare
BENCH_FLAGS ?= --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000

# The forced power-up runs set the design's own flops. Signoff builds the bench without this define, since it
# also runs the bench on netlists.
BENCH_DEFINES ?= +define+BENCH_RTL_PROBES

.PHONY: cases bench

cases:
	cd model && python3 -m unittest -q test_lce_model
	python3 model/gen_cases.py --out tests/cases

# $(1) is the build's folder and $(2) its defines
define bench_build
	mkdir -p $(1)
	verilator $(BENCH_FLAGS) $(2) -Mdir $(1)/obj --top-module lce_top_tb -o lce_top_tb \
		$(BENCH_MODELS) $(BENCH_RTL) tb/lce_top_tb.sv > $(1)/build.log 2>&1 \
		|| { grep -m5 '%Error' $(1)/build.log; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vlce_top_tb.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> $(1)/build.log 2>&1
endef

$(BENCH_DIR)/obj/lce_top_tb: tb/lce_top_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	$(call bench_build,$(BENCH_DIR),$(BENCH_DEFINES))

# Each run's log is kept in $(BENCH_DIR); a run passes on a last verdict of BENCH PASS
bench: $(BENCH_DIR)/obj/lce_top_tb
	@failed=0; total=0; \
	for test in $(BENCH_TESTS); do \
		start=$$(date +%s.%N); \
		$(BENCH_DIR)/obj/lce_top_tb +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$test.log 2>&1; \
		seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
		total=$$(echo "$$total + $$seconds" | bc); \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$test.log | tail -n 1); \
		[ "$$verdict" = "BENCH PASS" ] || { failed=1; verdict="$${verdict:-no verdict}"; }; \
		printf '%-18s %6.2f s  %s  %s\n' $$test $$seconds "$$verdict" \
			"$$(grep '^FIGURE [a-z_]*kcycle ' $(BENCH_DIR)/$$test.log | cut -d' ' -f2-)"; \
		grep -m3 '^ERROR' $(BENCH_DIR)/$$test.log | sed 's/^/    /'; \
	done; \
	printf 'all runs %6.2f s\n' $$total; \
	exit $$failed

# The control port's runs again with clk_axi given the hardware's timing: the testbench forces it to rise with
# clk, before any clk register updates, as its balanced tree does. This is still the RTL, not a netlist. Each
# run prints a line for every response with the s_axil_aclk edge on which it is first offered, and the two
# builds must agree on every line.
BALANCED_DIR ?= build/verif/balanced
BALANCED_TESTS ?= resets powerup protocol errors tables restarts restarts_ready pulses $(BENCH_FORCED)

.PHONY: bench-balanced

$(BALANCED_DIR)/obj/lce_top_tb: tb/lce_top_tb.sv $(BENCH_RTL) $(BENCH_MODELS)
	$(call bench_build,$(BALANCED_DIR),$(BENCH_DEFINES) +define+BALANCED_CLOCK)

bench-balanced: $(BENCH_DIR)/obj/lce_top_tb $(BALANCED_DIR)/obj/lce_top_tb
	@failed=0; \
	for test in $(BALANCED_TESTS); do \
		verdicts=""; \
		for build in plain balanced; do \
			program=$(BENCH_DIR)/obj/lce_top_tb; \
			[ $$build = plain ] || program=$(BALANCED_DIR)/obj/lce_top_tb; \
			log=$(BALANCED_DIR)/$$test.$$build.log; \
			$$program +test=$$test +period_ns=$(BENCH_PERIOD_NS) +responses > $$log 2>&1; \
			verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
			[ "$$verdict" = "BENCH PASS" ] || { failed=1; verdict="$${verdict:-no verdict}"; }; \
			verdicts="$$verdicts  $$build: $$verdict"; \
			grep '^RESPONSE' $$log > $(BALANCED_DIR)/$$test.$$build.responses; \
		done; \
		responses=$$(wc -l < $(BALANCED_DIR)/$$test.plain.responses); \
		if [ $$responses -eq 0 ]; then \
			failed=1; outcome="no responses"; \
		elif cmp -s $(BALANCED_DIR)/$$test.plain.responses $(BALANCED_DIR)/$$test.balanced.responses; then \
			outcome="same edges"; \
		else \
			failed=1; outcome="edges differ"; \
		fi; \
		printf '%-18s %5d responses  %-12s%s\n' $$test $$responses "$$outcome" "$$verdicts"; \
		paste -d '|' $(BALANCED_DIR)/$$test.plain.responses $(BALANCED_DIR)/$$test.balanced.responses \
			| awk -F '|' '$$1 != $$2 { print "    plain:    " $$1; print "    balanced: " $$2; if (++shown == 2) exit }'; \
	done; \
	exit $$failed

.DEFAULT_GOAL := $(bench_default_goal)

# The slice select assertion in lce_ctrl must fail where slice_select changes while the core side reads
# it. The bad case writes slice_select again in the WAIT phase, while a core request is in flight, and
# the resets run, which writes the slice select register and then a table word, must stop on it.
SELECT_BAD_DIR = build/verif/select_bad
SELECT_BAD_RTL = $(patsubst rtl/%,$(SELECT_BAD_DIR)/rtl/%,$(BENCH_RTL))

.PHONY: bench-select-bad
bench-select-bad:
	@rm -rf $(SELECT_BAD_DIR) && mkdir -p $(SELECT_BAD_DIR)/rtl && cp $(BENCH_RTL) $(SELECT_BAD_DIR)/rtl/
	@sed -i 's/^\( *\)if (response_arrived) begin$$/\1slice_select <= access_data[1:0];\n&/' \
	  $(SELECT_BAD_DIR)/rtl/lce_ctrl.v
	@[ $$(grep -c 'slice_select <= access_data\[1:0\];' $(SELECT_BAD_DIR)/rtl/lce_ctrl.v) -eq 2 ] || \
	  { echo "the bad case's edit of lce_ctrl.v did not apply"; exit 1; }
	@if $(MAKE) -s bench BENCH_DIR=$(SELECT_BAD_DIR)/bench BENCH_RTL="$(SELECT_BAD_RTL)" BENCH_TESTS=resets \
	    > $(SELECT_BAD_DIR)/bench.log 2>&1; then \
	  echo "the bench passed with slice_select written while the core side reads it"; exit 1; fi
	@grep -q "slice_select read on the core side one clk cycle after it changed" $(SELECT_BAD_DIR)/bench/resets.log || \
	  { echo "the bench failed, but not on the slice select assertion"; tail -5 $(SELECT_BAD_DIR)/bench/resets.log; exit 1; }
	@grep -m1 "slice_select read on the core side" $(SELECT_BAD_DIR)/bench/resets.log
	@echo "the slice select assertion failed the bad case as expected"

# The launch edge assertions must stop the bench on copies of the RTL that break their premises: axi_reset_next
# set and counted on every clk edge, the response toggle passed on at every clk edge, and the port's response
# flops kept through a control reset. Each copy runs one test and must stop on its own message.
LAUNCH_BAD_DIR = build/verif/launch_bad
LAUNCH_BAD = next toggle flops

.PHONY: bench-launch-bad $(addprefix bench-launch-bad-,$(LAUNCH_BAD))

bench-launch-bad: $(addprefix bench-launch-bad-,$(LAUNCH_BAD))

bench-launch-bad-next: BAD_FILE = lce_clock_reset.v
bench-launch-bad-next: BAD_EDIT = s/^\( *\)if (axi_launch) begin$$/\1if (1'b1) begin/
bench-launch-bad-next: BAD_LINE = if (1'b1) begin
bench-launch-bad-next: BAD_TEST = resets
bench-launch-bad-next: BAD_MESSAGE = axi_reset_next changed on a clk edge at which clk_axi rose

bench-launch-bad-toggle: BAD_FILE = lce_ctrl.v
bench-launch-bad-toggle: BAD_EDIT = s/if ((response_done || response_pending) && axi_launch) begin/if (response_done || response_pending) begin/
bench-launch-bad-toggle: BAD_LINE = if (response_done || response_pending) begin
bench-launch-bad-toggle: BAD_TEST = resets
bench-launch-bad-toggle: BAD_MESSAGE = the response toggle or the core reset status changed on a clk edge at which clk_axi rose

bench-launch-bad-flops: BAD_FILE = lce_ctrl.v
bench-launch-bad-flops: BAD_EDIT = /^ *port_bvalid <= 1'b0;$$/{n;s/port_rvalid <= 1'b0;/port_rvalid <= port_rvalid;/}
bench-launch-bad-flops: BAD_LINE = port_rvalid <= port_rvalid;
bench-launch-bad-flops: BAD_TEST = pulses
bench-launch-bad-flops: BAD_MESSAGE = the control port opened with a ready or valid flop at 1

$(addprefix bench-launch-bad-,$(LAUNCH_BAD)): bench-launch-bad-%:
	@rm -rf $(LAUNCH_BAD_DIR)/$* && mkdir -p $(LAUNCH_BAD_DIR)/$*/rtl && cp $(BENCH_RTL) $(LAUNCH_BAD_DIR)/$*/rtl/
	@sed -i "$(BAD_EDIT)" $(LAUNCH_BAD_DIR)/$*/rtl/$(BAD_FILE)
	@[ $$(grep -cF "$(BAD_LINE)" $(LAUNCH_BAD_DIR)/$*/rtl/$(BAD_FILE)) -eq 1 ] || \
	  { echo "the $* case's edit of $(BAD_FILE) did not apply"; exit 1; }
	@if $(MAKE) -s bench BENCH_DIR=$(LAUNCH_BAD_DIR)/$*/bench \
	    BENCH_RTL="$(patsubst rtl/%,$(LAUNCH_BAD_DIR)/$*/rtl/%,$(BENCH_RTL))" BENCH_TESTS=$(BAD_TEST) \
	    > $(LAUNCH_BAD_DIR)/$*/bench.log 2>&1; then \
	  echo "the bench passed the $* case"; exit 1; fi
	@grep -q "$(BAD_MESSAGE)" $(LAUNCH_BAD_DIR)/$*/bench/$(BAD_TEST).log || \
	  { echo "the $* case failed, but not on its assertion"; tail -5 $(LAUNCH_BAD_DIR)/$*/bench/$(BAD_TEST).log; exit 1; }
	@grep -m1 "$(BAD_MESSAGE)" $(LAUNCH_BAD_DIR)/$*/bench/$(BAD_TEST).log
	@echo "the $* case stopped on its assertion as expected"
