# Back end of the match slice: scan stitch, clock tree, routing, finish, views and sign-off

SLICE_STAGES = flow/corners.tcl flow/lce_slice/settings.tcl

# Scan stitch

$(SLICE_DIR)/stitch.md5: $(SLICE_DIR)/place.odb FORCE
	$(call content_stamp,$@,$< flow/setup.tcl flow/slice_scan_stitch.tcl)
$(SLICE_DIR)/stitch.odb $(SLICE_DIR)/stitch.v &: $(SLICE_DIR)/stitch.md5
	$(call openroad_stage,lce_slice,flow/slice_scan_stitch.tcl,stitch)

# Scan shift simulation
# The chains' lengths and polarity come from the stitch report, and the simulation must find them
# in the netlist. The broken case ties the SI of chain 0's middle flop low and must fail.
SCAN_SHIFT_DIR = $(BUILD_DIR)/scan_shift
SCAN_NETLIST ?= $(SLICE_DIR)/stitch.v
SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) scripts/scan_shift/run.sh

.PHONY: scan-shift scan-shift-broken
scan-shift: $(SCAN_NETLIST)
	$(SCAN_SHIFT) $< $(SLICE_DIR)/reports/scan_chains.rpt $(SCAN_SHIFT_DIR)/good

scan-shift-broken: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_SHIFT_DIR)/broken
	python3 scripts/scan_shift/break_chain.py $(SLICE_DIR)/reports/scan_chain0.txt $< $(SCAN_SHIFT_DIR)/broken/netlist.v
	@if $(SCAN_SHIFT) $(SCAN_SHIFT_DIR)/broken/netlist.v $(SLICE_DIR)/reports/scan_chains.rpt \
	    $(SCAN_SHIFT_DIR)/broken > $(SCAN_SHIFT_DIR)/broken.log 2>&1; then \
	  echo "the scan shift simulation passed a broken chain"; exit 1; fi
	@grep -q "^SCAN FAIL chain 0 " $(SCAN_SHIFT_DIR)/broken.log || \
	  { echo "the scan shift simulation failed, but not on chain 0"; tail -5 $(SCAN_SHIFT_DIR)/broken.log; exit 1; }
	@if grep -q "^SCAN FAIL chain 1 " $(SCAN_SHIFT_DIR)/broken.log; then \
	  echo "the scan shift simulation failed the intact chain 1"; exit 1; fi
	@grep "^SCAN FAIL\|^chain" $(SCAN_SHIFT_DIR)/broken.log
	@echo "the scan shift simulation failed the broken chain as expected"

# Clock tree and repair

$(SLICE_DIR)/cts.md5: $(SLICE_DIR)/stitch.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_STAGES) sdc/lce_slice_func.sdc flow/slice_cts.tcl)
$(SLICE_DIR)/cts.odb: $(SLICE_DIR)/cts.md5
	$(call openroad_stage,lce_slice,flow/slice_cts.tcl,cts)

# Routing
# The detailed route starts only from a global route without overflow that meets timing within a
# few picoseconds at both corners, which slice_detail_route.tcl checks.

$(SLICE_DIR)/grt.md5: $(SLICE_DIR)/cts.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_STAGES) sdc/lce_slice_func.sdc flow/slice_route.tcl)
$(SLICE_DIR)/grt.odb: $(SLICE_DIR)/grt.md5
	$(call openroad_stage,lce_slice,flow/slice_route.tcl,grt)

$(SLICE_DIR)/route.md5: $(SLICE_DIR)/grt.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_STAGES) sdc/lce_slice_func.sdc flow/slice_detail_route.tcl)
$(SLICE_DIR)/route.odb: $(SLICE_DIR)/route.md5
	$(call openroad_stage,lce_slice,flow/slice_detail_route.tcl,route)

# ECO on the routed database: clock buffers, slew and hold repair, and a new route of the changed
# nets and of those at the route's markers, which the ECO reads from the route's report. Its
# parasitics are extracted in a session of their own first.

$(SLICE_DIR)/eco.md5: $(SLICE_DIR)/route.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_DIR)/reports/route_drc.rpt $(SLICE_STAGES) sdc/lce_slice_func.sdc \
	  flow/slice_route_extract.tcl flow/slice_eco.tcl)
$(SLICE_DIR)/eco.odb: $(SLICE_DIR)/eco.md5
	$(call openroad_stage,lce_slice,flow/slice_route_extract.tcl,route_extract)
	$(call openroad_stage,lce_slice,flow/slice_eco.tcl,eco)

# Second ECO on the first one's database: the clock buffers that the first ECO added across the
# SRAMs hang one level higher, hold and slew repair, and a read data net that the first ECO's route left
# at a marker by an SRAM's pin column is routed again with its neighbours under an M5 blockage. The
# top's extraction script takes its database by name and serves here unchanged, so the first ECO's
# stamp stays as it is.

$(SLICE_DIR)/eco2.md5: $(SLICE_DIR)/eco.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_DIR)/reports/eco_drc.rpt $(SLICE_STAGES) sdc/lce_slice_func.sdc \
	  flow/top_route_extract.tcl flow/eco_route.tcl flow/slice_eco2.tcl)
$(SLICE_DIR)/eco2.odb: $(SLICE_DIR)/eco2.md5
	$(call openroad_stage,lce_slice,flow/top_route_extract.tcl,eco_extract,EXTRACT_INPUT=eco.odb)
	$(call openroad_eco_stage,lce_slice,flow/slice_eco2.tcl,eco2,,eco2)

# Third ECO: where the second ECO's route left its short on the clock root net at bank 0's pin edge,
# where the net's via reached into the SRAM, the net is routed again under an M5 blockage there; a
# route without a marker passes the database on unchanged. No cell changes.

$(SLICE_DIR)/eco3.md5: $(SLICE_DIR)/eco2.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_DIR)/reports/eco2_drc.rpt $(SLICE_STAGES) sdc/lce_slice_func.sdc \
	  flow/eco_route.tcl flow/slice_eco3.tcl)
$(SLICE_DIR)/eco3.odb: $(SLICE_DIR)/eco3.md5
	$(call openroad_eco_stage,lce_slice,flow/slice_eco3.tcl,eco3,,eco3)

# Fourth ECO: loads that the extraction of the third ECO's database finds over 95% of the slew limit
# get a buffer beside their driver.

$(SLICE_DIR)/eco4.md5: $(SLICE_DIR)/eco3.odb FORCE
	$(call content_stamp,$@,$< $(SLICE_STAGES) sdc/lce_slice_func.sdc flow/top_route_extract.tcl \
	  flow/eco_route.tcl flow/slice_eco4.tcl)
$(SLICE_DIR)/eco4.odb: $(SLICE_DIR)/eco4.md5
	$(call openroad_stage,lce_slice,flow/top_route_extract.tcl,eco3_extract,EXTRACT_INPUT=eco3.odb)
	$(call openroad_eco_stage,lce_slice,flow/slice_eco4.tcl,eco4,,eco4)

# Finish: fill, final database, parasitics and GDS
# The finish reads the fourth ECO's database. SLICE_FINISH_FROM=route finishes the detailed route's
# database without the ECO stages, for a layout whose ECO route does not end; its sign-off then judges
# the route as the clock tree and global route stages left it.

SLICE_FINISH_FROM ?= eco4
$(SLICE_DIR)/finish.md5: $(SLICE_DIR)/$(SLICE_FINISH_FROM).odb FORCE
	$(call content_stamp,$@,$< $(SLICE_STAGES) sdc/lce_slice_func.sdc flow/finish.tcl flow/slice_finish.tcl,$(SLICE_FINISH_FROM))
SLICE_FINAL = $(addprefix $(SLICE_DIR)/,final.odb final.def final.gds final.v final.spef \
  final_SS.spef final_TT.spef final_FF.spef)
$(SLICE_FINAL) &: $(SLICE_DIR)/finish.md5
	$(call openroad_stage,lce_slice,flow/slice_finish.tcl,finish,FINISH_INPUT=$(SLICE_FINISH_FROM).odb)

$(SLICE_DIR)/final.png: $(SLICE_DIR)/final.odb flow/image.tcl
	$(call openroad_stage,lce_slice,flow/image.tcl,final_image,IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen)

# Views for the top, one corner a session

SLICE_VIEW_INPUTS = $(SLICE_FINAL) flow/slice_final_views.tcl $(SLICE_STAGES) sdc/lce_slice_func.sdc
$(SLICE_DIR)/views/lce_slice.lef $(SLICE_DIR)/views/lce_slice_SS.lib &: $(SLICE_VIEW_INPUTS)
	$(call openroad_stage,lce_slice,flow/slice_final_views.tcl,views_SS,CORNERS=SS)
$(SLICE_DIR)/views/lce_slice_TT.lib: $(SLICE_VIEW_INPUTS)
	$(call openroad_stage,lce_slice,flow/slice_final_views.tcl,views_TT,CORNERS=TT)
$(SLICE_DIR)/views/lce_slice_FF.lib: $(SLICE_VIEW_INPUTS)
	$(call openroad_stage,lce_slice,flow/slice_final_views.tcl,views_FF,CORNERS=FF)

# Sign-off of the slice
.PHONY: slice-signoff
slice-signoff: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds
	signoff run signoff/lce_slice.toml -j $(NUM_CORES) --out $(BUILD_DIR)/signoff/lce_slice

.PHONY: slice-stitch slice-cts slice-grt slice-route slice-eco slice-eco2 slice-eco3 slice-eco4 slice-final slice-final-image slice-final-views
slice-stitch: $(SLICE_DIR)/stitch.odb
slice-cts: $(SLICE_DIR)/cts.odb
slice-grt: $(SLICE_DIR)/grt.odb
slice-route: $(SLICE_DIR)/route.odb
slice-eco: $(SLICE_DIR)/eco.odb
slice-eco2: $(SLICE_DIR)/eco2.odb
slice-eco3: $(SLICE_DIR)/eco3.odb
slice-eco4: $(SLICE_DIR)/eco4.odb
slice-final: $(SLICE_DIR)/final.odb $(SLICE_DIR)/final.gds
slice-final-image: $(SLICE_DIR)/final.png
slice-final-views: $(SLICE_DIR)/views/lce_slice.lef $(foreach corner,SS TT FF,$(SLICE_DIR)/views/lce_slice_$(corner).lib)
