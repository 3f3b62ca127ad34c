# Four-state reset simulation of lce_top in Icarus, on the synthesized netlists unless told otherwise
# (make reset-sim RESET_SIM_NETLIST=... RESET_SIM_SLICE_NETLIST=... for the final ones)

RESET_SIM_DIR ?= build/ver/reset_sim
RESET_SIM_NETLIST ?= build/lce_top/synth/1_2_yosys.v
RESET_SIM_SLICE_NETLIST ?= build/lce_slice/synth/1_2_yosys.v
RESET_SIM_ORDERS ?= together core control
RESET_SIM_CELLS ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
RESET_SIM_MODELS = $(RESET_SIM_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v \
	$(RESET_SIM_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	$(RESET_SIM_CELLS)/asap7sc7p5t_OA_RVT_TT_201020.v \
	$(RESET_SIM_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(RESET_SIM_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
	$(RESET_SIM_CELLS)/empty.v
RESET_SIM_SRAMS = sim/fakeram_256x128.v sim/fakeram7_256x256.v

# The flop whose reset the bad case takes away, by its register name in the netlist, and the port it drives
RESET_SIM_BAD_FLOP ?= u_record_out.m_axis_tvalid
RESET_SIM_BAD_PORT ?= m_axis_tvalid

.PHONY: reset-sim reset-sim-bad reset-sim-rtl

# The kit ships RVT models only. The L and SL cells behave the same, so they are renamed copies made here,
# without the shared primitives.
$(RESET_SIM_DIR)/cells.v: $(RESET_SIM_MODELS)
	mkdir -p $(RESET_SIM_DIR)
	for vt in L SL; do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e '/^primitive/,/^endprimitive/d' $(RESET_SIM_MODELS); \
	done > $@

# Icarus build of a top netlist (1) into (2), with the slice netlist, the SRAM models and the cells
define reset_sim_compile
	iverilog -g2012 -s lce_reset_sim_tb -o $(2) tb/lce_reset_sim_tb.v $(1) $(RESET_SIM_SLICE_NETLIST) \
		$(RESET_SIM_SRAMS) $(RESET_SIM_MODELS) $(RESET_SIM_DIR)/cells.v > $(2).log 2>&1 \
		|| { grep -v 'sorry: ifnone' $(2).log | head -n 5; exit 1; }
endef

# Every release order on an Icarus build (1), with the logs in (2)
define reset_sim_orders
@failed=0; \
	for order in $(RESET_SIM_ORDERS); do \
		vvp -n $(1) +order=$$order > $(2)/$$order.log 2>&1; \
		verdict=$$(grep -E '^RESET SIM (PASS|FAIL)' $(2)/$$order.log | tail -n 1); \
		echo "$${verdict:-RESET SIM FAIL ($$order): no verdict}"; \
		grep -m5 '^ERROR' $(2)/$$order.log | sed 's/^/    /'; \
		case "$$verdict" in "RESET SIM PASS"*) ;; *) failed=1 ;; esac; \
	done; \
	exit $$failed
endef

reset-sim: $(RESET_SIM_DIR)/cells.v $(RESET_SIM_NETLIST) $(RESET_SIM_SLICE_NETLIST) tb/lce_reset_sim_tb.v
	$(call reset_sim_compile,$(RESET_SIM_NETLIST),$(RESET_SIM_DIR)/netlist.vvp)
	$(call reset_sim_orders,$(RESET_SIM_DIR)/netlist.vvp,$(RESET_SIM_DIR))

# The same runs on the RTL, with the kit cells that it instantiates and the SRAM models
RESET_SIM_RTL = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard sim/*.v))

reset-sim-rtl: $(RESET_SIM_RTL) tb/lce_reset_sim_tb.v
	mkdir -p $(RESET_SIM_DIR)/rtl
	iverilog -g2012 -s lce_reset_sim_tb -o $(RESET_SIM_DIR)/rtl/rtl.vvp tb/lce_reset_sim_tb.v $(RESET_SIM_RTL)
	$(call reset_sim_orders,$(RESET_SIM_DIR)/rtl/rtl.vvp,$(RESET_SIM_DIR)/rtl)

# Perl over the whole netlist: the instance named in RESET_SIM_FLOP gets its QN net on its D pin
reset_sim_unreset = $$n += s{(\\\Q$$ENV{RESET_SIM_FLOP}\E\S*\s*\()(.*?)(\);)}{my ($$head, $$pins, $$tail) = ($$1, $$2, $$3); my ($$output) = $$pins =~ /\.QN\(([^)]*)\)/; $$pins =~ s/\.D\([^)]*\)/.D($$output)/; "$$head$$pins$$tail"}se; END { exit($$n == 1 ? 0 : 1) }

# The same check on a copy of the top's netlist whose flop RESET_SIM_BAD_FLOP takes its own output as its
# next value, so that it never leaves X. The check must report that flop's port as unknown.
reset-sim-bad: $(RESET_SIM_DIR)/cells.v $(RESET_SIM_NETLIST) $(RESET_SIM_SLICE_NETLIST) tb/lce_reset_sim_tb.v
	mkdir -p $(RESET_SIM_DIR)/bad
	RESET_SIM_FLOP='$(RESET_SIM_BAD_FLOP)' perl -0pe '$(reset_sim_unreset)' $(RESET_SIM_NETLIST) > $(RESET_SIM_DIR)/bad/top.v \
		|| { echo "reset-sim-bad: flop $(RESET_SIM_BAD_FLOP) not found once in $(RESET_SIM_NETLIST)"; exit 1; }
	$(call reset_sim_compile,$(RESET_SIM_DIR)/bad/top.v,$(RESET_SIM_DIR)/bad/netlist.vvp)
	vvp -n $(RESET_SIM_DIR)/bad/netlist.vvp +order=together > $(RESET_SIM_DIR)/bad/together.log 2>&1 || true
	@grep -E '^RESET SIM (PASS|FAIL)' $(RESET_SIM_DIR)/bad/together.log | tail -n 1
	@grep -m3 '^ERROR' $(RESET_SIM_DIR)/bad/together.log | sed 's/^/    /'
	@if grep -q '^RESET SIM FAIL' $(RESET_SIM_DIR)/bad/together.log \
		&& grep -q '^ERROR .*: $(RESET_SIM_BAD_PORT) is x' $(RESET_SIM_DIR)/bad/together.log; then \
		echo "reset-sim-bad: the unreset flop was caught, as expected"; \
	else \
		echo "reset-sim-bad: the unreset flop was not caught"; exit 1; \
	fi
