# Back end of the top: scan stitch, H-tree and leaf trees, routing, finish and sign-off

TOP_STAGES = flow/corners.tcl flow/lce_top/settings.tcl flow/top_clock_branches.tcl

# Scan stitch

$(TOP_DIR)/stitch.md5: $(TOP_DIR)/place.odb FORCE
	$(call content_stamp,$@,$< flow/setup.tcl flow/lce_top/settings.tcl flow/top_clock_branches.tcl flow/top_scan_stitch.tcl)
$(TOP_DIR)/stitch.odb $(TOP_DIR)/stitch.v &: $(TOP_DIR)/stitch.md5
	$(call openroad_stage,lce_top,flow/top_scan_stitch.tcl,stitch,$(TOP_ENVIRONMENT))

.PHONY: top-stitch
top-stitch: $(TOP_DIR)/stitch.odb

# Scan shift simulation of the top
# Chains 0 to 7 run through the slices, so the slice's stitched netlist is read under the top's, the
# finished one once it exists. The broken case ties the SI of chain 9's middle flop low, and only
# chain 9 may fail.
TOP_SCAN_NETLIST = $(TOP_DIR)/stitch.v
SLICE_SCAN_NETLIST = $(firstword $(wildcard $(SLICE_DIR)/final.v) $(SLICE_DIR)/stitch.v)
TOP_SCAN_SHIFT = $(SCAN_SHIFT) $(TOP_SCAN_NETLIST) $(TOP_DIR)/reports/scan_chains.rpt
SLICE_SCAN_REPORT = $(SLICE_DIR)/reports/scan_chains.rpt

.PHONY: top-scan-shift top-scan-shift-broken
top-scan-shift: $(TOP_SCAN_NETLIST)
	$(TOP_SCAN_SHIFT) $(SCAN_SHIFT_DIR)/top_good $(SLICE_SCAN_NETLIST) $(SLICE_SCAN_REPORT)

top-scan-shift-broken: $(TOP_SCAN_NETLIST)
	@mkdir -p $(SCAN_SHIFT_DIR)/top_broken
	python3 scripts/scan_shift/break_chain.py $(TOP_DIR)/reports/scan_chain9.txt $(TOP_SCAN_NETLIST) \
	  $(SCAN_SHIFT_DIR)/top_broken/netlist.v
	@if $(SCAN_SHIFT) $(SCAN_SHIFT_DIR)/top_broken/netlist.v $(TOP_DIR)/reports/scan_chains.rpt \
	    $(SCAN_SHIFT_DIR)/top_broken $(SLICE_SCAN_NETLIST) $(SLICE_SCAN_REPORT) > $(SCAN_SHIFT_DIR)/top_broken.log 2>&1; then \
	  echo "the scan shift simulation passed a broken chain"; exit 1; fi
	@grep -q "^SCAN FAIL chain 9 " $(SCAN_SHIFT_DIR)/top_broken.log || \
	  { echo "the scan shift simulation failed, but not on chain 9"; tail -5 $(SCAN_SHIFT_DIR)/top_broken.log; exit 1; }
	@if grep "^SCAN FAIL chain" $(SCAN_SHIFT_DIR)/top_broken.log | grep -qv "^SCAN FAIL chain 9 "; then \
	  echo "the scan shift simulation failed an intact chain"; exit 1; fi
	@grep "^SCAN FAIL\|^chain" $(SCAN_SHIFT_DIR)/top_broken.log
	@echo "the scan shift simulation failed the broken chain as expected"

# H-tree, leaf trees and their balance

$(TOP_DIR)/htree.md5: $(TOP_DIR)/stitch.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(SLICE_VIEWS) $(SLICE_CORNER_VIEWS) $(TOP_STAGES) flow/lce_top/backend.tcl sdc/lce_top_func.sdc flow/top_htree.tcl)
$(TOP_DIR)/htree.odb: $(TOP_DIR)/htree.md5
	$(call openroad_stage,lce_top,flow/top_htree.tcl,htree,$(TOP_ENVIRONMENT))

.PHONY: top-htree
top-htree: $(TOP_DIR)/htree.odb

# Repair after the tree

$(TOP_DIR)/cts.md5: $(TOP_DIR)/htree.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(TOP_STAGES) flow/lce_top/backend.tcl flow/top_corners.tcl sdc/lce_top_func.sdc flow/top_cts.tcl)
$(TOP_DIR)/cts.odb: $(TOP_DIR)/cts.md5
	$(call openroad_stage,lce_top,flow/top_cts.tcl,cts,$(TOP_ENVIRONMENT))

.PHONY: top-cts
top-cts: $(TOP_DIR)/cts.odb

# Routing
# The detailed route starts only from a global route without overflow that meets timing within a
# few picoseconds at each corner, which top_route_gate.tcl checks in a session for each.
TOP_ROUTE_INPUTS = $(TOP_STAGES) flow/lce_top/backend.tcl flow/top_corners.tcl sdc/lce_top_func.sdc

$(TOP_DIR)/grt.md5: $(TOP_DIR)/cts.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(TOP_ROUTE_INPUTS) flow/top_route.tcl)
$(TOP_DIR)/grt.odb: $(TOP_DIR)/grt.md5
	$(call openroad_stage,lce_top,flow/top_route.tcl,grt,$(TOP_ENVIRONMENT))

# The global route's repair runs three more rounds, each in a session of its own, and then hold repair
# with FF alone (see top_grt_repair.tcl).
$(TOP_DIR)/grt_repair.md5: $(TOP_DIR)/grt.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(TOP_ROUTE_INPUTS) flow/top_grt_repair.tcl,three rounds and hold at FF)
$(TOP_DIR)/grt_repair.odb: $(TOP_DIR)/grt_repair.md5
	$(call openroad_stage,lce_top,flow/top_grt_repair.tcl,grt_repair1,$(TOP_ENVIRONMENT) \
	  REPAIR_INPUT=grt.odb REPAIR_OUTPUT=grt_repair1.odb)
	$(call openroad_stage,lce_top,flow/top_grt_repair.tcl,grt_repair2,$(TOP_ENVIRONMENT) \
	  REPAIR_INPUT=grt_repair1.odb REPAIR_OUTPUT=grt_repair2.odb)
	$(call openroad_stage,lce_top,flow/top_grt_repair.tcl,grt_repair3,$(TOP_ENVIRONMENT) \
	  REPAIR_INPUT=grt_repair2.odb REPAIR_OUTPUT=grt_repair3.odb)
	$(call openroad_stage,lce_top,flow/top_grt_repair.tcl,grt_repair,$(TOP_ENVIRONMENT) CORNERS=FF \
	  REPAIR_INPUT=grt_repair3.odb REPAIR_OUTPUT=grt_repair.odb)

# TOP_ROUTE_GATE_EXCUSED names endpoints that a run excuses from the gate; the run's record gives
# the reason for each.
TOP_ROUTE_ITERATIONS ?=
TOP_ROUTE_GATE_EXCUSED ?=
$(TOP_DIR)/route.md5: $(TOP_DIR)/grt_repair.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(TOP_ROUTE_INPUTS) flow/top_route_gate.tcl flow/top_detail_route.tcl,$(TOP_ROUTE_ITERATIONS) $(TOP_ROUTE_GATE_EXCUSED))
$(TOP_DIR)/route.odb: $(TOP_DIR)/route.md5
	$(call openroad_stage,lce_top,flow/top_route_gate.tcl,route_gate_SS,$(TOP_ENVIRONMENT) CORNERS=SS \
	  ROUTE_GATE_EXCUSED='$(TOP_ROUTE_GATE_EXCUSED)')
	$(call openroad_stage,lce_top,flow/top_route_gate.tcl,route_gate_FF,$(TOP_ENVIRONMENT) CORNERS=FF \
	  ROUTE_GATE_EXCUSED='$(TOP_ROUTE_GATE_EXCUSED)')
	$(call openroad_stage,lce_top,flow/top_detail_route.tcl,route,$(TOP_ENVIRONMENT) TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS))

# ECO: hold repair on the extracted routed database, in scan shift and then in func, and a new route
# of the nets at the last detailed route's markers. Each ECO's parasitics are extracted in a session
# of their own first. The func ECOs load SS alone, where they repair setup: with FF loaded as well, the
# timer mixes the corners on clk_axi's source latency (see top_route_gate.tcl). Scan shift has no
# generated clock, and its ECO repairs hold at both corners.
TOP_ECO_INPUTS = $(TOP_ROUTE_INPUTS) flow/finish.tcl flow/top_route_extract.tcl flow/eco_route.tcl flow/top_eco.tcl
$(TOP_DIR)/eco_shift.md5: $(TOP_DIR)/route.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(TOP_DIR)/reports/route_drc.rpt $(TOP_ECO_INPUTS) sdc/lce_top_shift.sdc)
$(TOP_DIR)/eco_shift.odb: $(TOP_DIR)/eco_shift.md5
	$(call openroad_stage,lce_top,flow/top_route_extract.tcl,route_extract,EXTRACT_INPUT=route.odb)
	$(call openroad_eco_stage,lce_top,flow/top_eco.tcl,eco_shift,$(TOP_ENVIRONMENT) MODE=shift \
	  ECO_INPUT=route.odb ECO_MARKERS=route_drc.rpt ECO_OUTPUT=eco_shift.odb,eco_shift)

$(TOP_DIR)/eco.md5: $(TOP_DIR)/eco_shift.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(TOP_DIR)/reports/eco_shift_drc.rpt $(TOP_ECO_INPUTS),func at SS)
$(TOP_DIR)/eco.odb: $(TOP_DIR)/eco.md5
	$(call openroad_stage,lce_top,flow/top_route_extract.tcl,eco_shift_extract,EXTRACT_INPUT=eco_shift.odb)
	$(call openroad_eco_stage,lce_top,flow/top_eco.tcl,eco_func,$(TOP_ENVIRONMENT) MODE=func CORNERS=SS \
	  ECO_INPUT=eco_shift.odb ECO_MARKERS=eco_shift_drc.rpt ECO_OUTPUT=eco.odb,eco_func)

# Setup at SS again, in a second SS session on the func ECO's own extraction. The first session
# times the nets that its repairs make or change on an estimate; on run 25 it ended at +50.0 ps, and
# its database's extraction read -18.7 ps at SS on u_result_arb's job_bound registers, through a
# far-load buffer and a 29.4 fF net that the session had timed on the global route's estimate.
$(TOP_DIR)/eco_setup.md5: $(TOP_DIR)/eco.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(TOP_DIR)/reports/eco_func_drc.rpt $(TOP_ECO_INPUTS),func again at SS)
$(TOP_DIR)/eco_setup.odb: $(TOP_DIR)/eco_setup.md5
	$(call openroad_stage,lce_top,flow/top_route_extract.tcl,eco_extract,EXTRACT_INPUT=eco.odb)
	$(call openroad_eco_stage,lce_top,flow/top_eco.tcl,eco_func_setup,$(TOP_ENVIRONMENT) MODE=func CORNERS=SS \
	  ECO_INPUT=eco.odb ECO_MARKERS=eco_func_drc.rpt ECO_OUTPUT=eco_setup.odb ECO_NAME=eco_func_setup,eco_func_setup)

# Hold in func at FF, in a session with FF alone, after the SS sessions above (see top_eco.tcl)
$(TOP_DIR)/eco_ff.md5: $(TOP_DIR)/eco_setup.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(TOP_DIR)/reports/eco_func_setup_drc.rpt $(TOP_ECO_INPUTS),func hold at FF)
$(TOP_DIR)/eco_ff.odb: $(TOP_DIR)/eco_ff.md5
	$(call openroad_stage,lce_top,flow/top_route_extract.tcl,eco_setup_extract,EXTRACT_INPUT=eco_setup.odb)
	$(call openroad_eco_stage,lce_top,flow/top_eco.tcl,eco_func_ff,$(TOP_ENVIRONMENT) MODE=func CORNERS=FF \
	  ECO_INPUT=eco_setup.odb ECO_MARKERS=eco_func_setup_drc.rpt ECO_OUTPUT=eco_ff.odb ECO_NAME=eco_func_ff,eco_func_ff)

# Finish: fill, final database, parasitics and GDS with the slice's GDS merged in

$(TOP_DIR)/finish.md5: $(TOP_DIR)/eco_ff.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(SLICE_DIR)/final.gds $(TOP_ROUTE_INPUTS) flow/finish.tcl flow/top_finish.tcl)
$(TOP_DIR)/final.odb $(TOP_DIR)/final.gds $(TOP_DIR)/final.v $(TOP_DIR)/final.spef &: $(TOP_DIR)/finish.md5
	$(call openroad_stage,lce_top,flow/top_finish.tcl,finish,$(TOP_ENVIRONMENT))

$(TOP_DIR)/final.png: $(TOP_DIR)/final.odb flow/image.tcl
	$(call openroad_stage,lce_top,flow/image.tcl,final_image,IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen $(TOP_ENVIRONMENT))

# Sign-off of the top, with the slice's final views and GDS
.PHONY: top-signoff
top-signoff: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
	signoff run signoff/lce_top.toml -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/lce_top

.PHONY: top-grt top-grt-repair top-route top-eco top-final top-final-image
top-grt: $(TOP_DIR)/grt.odb
top-grt-repair: $(TOP_DIR)/grt_repair.odb
top-route: $(TOP_DIR)/route.odb
top-eco: $(TOP_DIR)/eco_ff.odb
top-final: $(TOP_DIR)/final.odb $(TOP_DIR)/final.gds
top-final-image: $(TOP_DIR)/final.png
