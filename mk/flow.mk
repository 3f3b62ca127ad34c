# Physical flow of lce_slice and lce_top: ORFS synthesis, then the team's own OpenROAD stages

FLOW_HOME ?= /opt/orfs/flow
OPENROAD_EXE ?= openroad
NUM_CORES ?= $(if $(THREADS),$(THREADS),8)
RTL_DIR ?= rtl
BUILD_DIR ?= build

RTL_FILES = $(sort $(wildcard $(RTL_DIR)/*.v))
SLICE_DIR = $(BUILD_DIR)/lce_slice
TOP_DIR = $(BUILD_DIR)/lce_top

# Yosys maps flops to DFFHQx4 unless told otherwise, and DFFHQx4 has no scan twin. The platform
# overwrites DONT_USE_CELLS, so the list goes on make's command line.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Content stamps
# $(call content_stamp,STAMP,FILES,SETTINGS) rewrites STAMP only when the content of FILES or the
# SETTINGS text changes. Each stage depends on its stamp, so a rerun restarts from the first stage
# whose inputs really changed, whatever the files' dates.
define content_stamp
@mkdir -p $(dir $(1))
@{ md5sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# Synthesis reads only the clock period from the SDC.
sdc_period = $(shell grep -m1 '^set clk_period' sdc/$(1)_func.sdc)

# $(call orfs_synth,LEVEL): ORFS synthesis up to the netlist, with its outputs under build/LEVEL/synth
define orfs_synth
rm -rf $(BUILD_DIR)/$(1)/synth
$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk FLOW_HOME=$(FLOW_HOME) RTL_DIR=$(RTL_DIR) \
  WORK_HOME=$(abspath $(BUILD_DIR))/$(1) \
  RESULTS_DIR=$(abspath $(BUILD_DIR))/$(1)/synth \
  LOG_DIR=$(abspath $(BUILD_DIR))/$(1)/synth/logs \
  REPORTS_DIR=$(abspath $(BUILD_DIR))/$(1)/synth/reports \
  OBJECTS_DIR=$(abspath $(BUILD_DIR))/$(1)/synth/objects \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)' \
  $(abspath $(BUILD_DIR))/$(1)/synth/1_2_yosys.v
endef

# $(call openroad_stage,LEVEL,SCRIPT,LOG[,ENVIRONMENT]): one of the team's stages, run from the project's root
define openroad_stage
@mkdir -p $(BUILD_DIR)/$(1)/logs
LEVEL=$(1) RUN_DIR=$(BUILD_DIR)/$(1) FLOW_HOME=$(FLOW_HOME) $(4) \
  $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(NUM_CORES) \
  -log $(BUILD_DIR)/$(1)/logs/$(3).log $(2)
endef

# $(call openroad_eco_stage,LEVEL,SCRIPT,LOG,ENVIRONMENT,ECO_NAME): an ECO stage whose detailed route
# can stop with DRT-1231 (see flow/eco_route.tcl). The nets that it stopped on are collected in
# reports/ECO_NAME_access.txt, and the stage runs again from its input, at most four times; a stop on
# nets that it had already routed from the start ends the recipe.
define openroad_eco_stage
@mkdir -p $(BUILD_DIR)/$(1)/logs $(BUILD_DIR)/$(1)/reports
@rm -f $(BUILD_DIR)/$(1)/reports/$(5)_access.txt $(BUILD_DIR)/$(1)/reports/$(5)_access.new
@access=$(BUILD_DIR)/$(1)/reports/$(5)_access; \
for run in 1 2 3 4; do \
  echo "$(3): run $$run"; \
  if LEVEL=$(1) RUN_DIR=$(BUILD_DIR)/$(1) FLOW_HOME=$(FLOW_HOME) $(4) \
      $(OPENROAD_EXE) -no_init -no_splash -exit -threads $(NUM_CORES) \
      -log $(BUILD_DIR)/$(1)/logs/$(3).log $(2); then exit 0; fi; \
  if [ ! -s $$access.new ]; then exit 1; fi; \
  touch $$access.txt; \
  if ! grep -qvxFf $$access.txt $$access.new; then \
    echo "$(3): stopped with DRT-1231 again on nets already routed from the start"; exit 1; fi; \
  cp $(BUILD_DIR)/$(1)/logs/$(3).log $(BUILD_DIR)/$(1)/logs/$(3)_run$$run.log; \
  cat $$access.new >> $$access.txt; rm $$access.new; \
  echo "$(3): run $$run stopped with DRT-1231 on $$(tr '\n' ' ' < $$access.txt)"; \
done; \
echo "$(3): still stopped with DRT-1231 after four runs"; exit 1
endef

.PHONY: FORCE
FORCE:

# Match slice

$(SLICE_DIR)/synth.md5: FORCE
	$(call content_stamp,$@,$(RTL_FILES) flow/lce_slice/config.mk,$(SYNTH_DONT_USE) $(call sdc_period,lce_slice))
$(SLICE_DIR)/synth/1_2_yosys.v: $(SLICE_DIR)/synth.md5
	$(call orfs_synth,lce_slice)

$(SLICE_DIR)/floorplan.md5: $(SLICE_DIR)/synth/1_2_yosys.v FORCE
	$(call content_stamp,$@,$< flow/setup.tcl flow/lce_slice/settings.tcl flow/slice_floorplan.tcl)
$(SLICE_DIR)/floorplan.odb: $(SLICE_DIR)/floorplan.md5
	$(call openroad_stage,lce_slice,flow/slice_floorplan.tcl,floorplan)

$(SLICE_DIR)/pdn.md5: $(SLICE_DIR)/floorplan.odb FORCE
	$(call content_stamp,$@,$< flow/setup.tcl flow/lce_slice/settings.tcl flow/slice_pdn.tcl)
$(SLICE_DIR)/pdn.odb: $(SLICE_DIR)/pdn.md5
	$(call openroad_stage,lce_slice,flow/slice_pdn.tcl,pdn)

$(SLICE_DIR)/scan.md5: $(SLICE_DIR)/pdn.odb FORCE
	$(call content_stamp,$@,$< flow/setup.tcl flow/scan_swap.tcl)
$(SLICE_DIR)/scan.odb: $(SLICE_DIR)/scan.md5
	$(call openroad_stage,lce_slice,flow/scan_swap.tcl,scan)

$(SLICE_DIR)/place.md5: $(SLICE_DIR)/scan.odb FORCE
	$(call content_stamp,$@,$< flow/setup.tcl flow/lce_slice/settings.tcl flow/place.tcl sdc/lce_slice_func.sdc)
$(SLICE_DIR)/place.odb: $(SLICE_DIR)/place.md5
	$(call openroad_stage,lce_slice,flow/place.tcl,place)

$(SLICE_DIR)/reports/place_timing_%.rpt: $(SLICE_DIR)/place.odb flow/report_timing.tcl sdc/lce_slice_%.sdc
	$(call openroad_stage,lce_slice,flow/report_timing.tcl,place_timing_$*,MODE=$*)

$(SLICE_DIR)/lce_slice.lef $(SLICE_DIR)/lce_slice.lib &: $(SLICE_DIR)/place.odb flow/slice_views.tcl
	$(call openroad_stage,lce_slice,flow/slice_views.tcl,views)

$(SLICE_DIR)/place.png: $(SLICE_DIR)/place.odb flow/image.tcl
	$(call openroad_stage,lce_slice,flow/image.tcl,image,IMAGE_STAGE=place QT_QPA_PLATFORM=offscreen)

$(SLICE_DIR)/logs/route_estimate.log: $(SLICE_DIR)/place.odb flow/route_estimate.tcl
	$(call openroad_stage,lce_slice,flow/route_estimate.tcl,route_estimate)

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-place slice-gpl slice-congestion slice-views slice-image slice-check check-floorplan slice-early
slice-synth: $(SLICE_DIR)/synth/1_2_yosys.v
slice-floorplan: $(SLICE_DIR)/floorplan.odb
slice-pdn: $(SLICE_DIR)/pdn.odb
slice-scan: $(SLICE_DIR)/scan.odb
slice-place: $(SLICE_DIR)/place.odb $(SLICE_DIR)/reports/place_timing_func.rpt $(SLICE_DIR)/reports/place_timing_shift.rpt
slice-gpl: slice-place
slice-congestion: $(SLICE_DIR)/logs/route_estimate.log
slice-views: $(SLICE_DIR)/lce_slice.lef $(SLICE_DIR)/lce_slice.lib
slice-image: $(SLICE_DIR)/place.png
slice-check: $(SLICE_DIR)/place.odb
	FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -python -no_init -no_splash -exit scripts/check_floorplan.py \
	  --level lce_slice --db $(SLICE_DIR)/place.odb --synth $(SLICE_DIR)/synth/1_2_yosys.v

# The check must fail on a slice with its pins, SRAMs, halo, routing layer and a flop all wrong.
FLOORPLAN_CASE = tests/cases/floorplan
.PHONY: check-floorplan-bad
check-floorplan-bad:
	@mkdir -p $(BUILD_DIR)/checks
	@if FLOW_HOME=$(FLOW_HOME) $(OPENROAD_EXE) -python -no_init -no_splash -exit scripts/check_floorplan.py \
	    --level lce_slice --def $(FLOORPLAN_CASE)/bad_slice.def --settings $(FLOORPLAN_CASE)/bad_settings.tcl \
	    > $(BUILD_DIR)/checks/floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad slice"; exit 1; fi
	@for item in "settings top layer" "settings halo" "macro keep-out" "pin side" "sram orientation" \
	    "sram flush" "sram tracks" "sram pin rows" "flops swapped"; do \
	  grep -q "^FAIL $$item:" $(BUILD_DIR)/checks/floorplan_bad.log || \
	    { echo "check_floorplan missed: $$item"; exit 1; }; done
	@grep "^FAIL" $(BUILD_DIR)/checks/floorplan_bad.log
	@echo "check_floorplan failed the bad slice as expected"
check-floorplan: slice-check
slice-early: $(SLICE_DIR)/place.odb
	signoff run signoff/lce_slice.toml --early $(SLICE_DIR)/place.odb

# Top

$(TOP_DIR)/synth.md5: FORCE
	$(call content_stamp,$@,$(RTL_FILES) flow/lce_top/config.mk,$(SYNTH_DONT_USE) $(call sdc_period,lce_top))
$(TOP_DIR)/synth/1_2_yosys.v: $(TOP_DIR)/synth.md5
	$(call orfs_synth,lce_top)

.PHONY: top-synth
top-synth: $(TOP_DIR)/synth/1_2_yosys.v

# Slice views
# The top reads the slice's views (make slice-final-views) as they stand and stamps their content, so
# a newer slice never starts a rebuild of the slice from here; it stops if they are missing. Views
# written by the same script from the slice's global route may stand at these paths while the slice's
# detailed route runs: the abstract is the same at either stage, since it covers every layer up to M5
# whole, and the timing views differ by the parasitics. The links in $(TOP_DIR)/slice_views give the
# stages one name for the views.
SLICE_VIEWS = $(SLICE_DIR)/views/lce_slice.lef $(SLICE_DIR)/views/lce_slice_SS.lib
SLICE_CORNER_VIEWS = $(foreach corner,SS TT FF,$(SLICE_DIR)/views/lce_slice_$(corner).lib)
TOP_ENVIRONMENT = SLICE_VIEWS=$(TOP_DIR)/slice_views/lce_slice

.PHONY: top-slice-views
top-slice-views:
	@mkdir -p $(TOP_DIR)/slice_views
	@for file in $(SLICE_VIEWS) $(SLICE_CORNER_VIEWS); do [ -s $$file ] || { echo "slice view $$file is missing"; exit 1; }; done
	@ln -sfn $(abspath $(word 1,$(SLICE_VIEWS))) $(TOP_DIR)/slice_views/lce_slice.lef
	@ln -sfn $(abspath $(word 2,$(SLICE_VIEWS))) $(TOP_DIR)/slice_views/lce_slice.lib
	@set -- $(abspath $(SLICE_CORNER_VIEWS)); for corner in SS TT FF; do \
	  ln -sfn $$1 $(TOP_DIR)/slice_views/lce_slice_$$corner.lib; shift; done

$(TOP_DIR)/floorplan.md5: $(TOP_DIR)/synth/1_2_yosys.v FORCE | top-slice-views
	$(call content_stamp,$@,$< $(SLICE_VIEWS) flow/setup.tcl flow/lce_top/settings.tcl flow/top_floorplan.tcl)
$(TOP_DIR)/floorplan.odb: $(TOP_DIR)/floorplan.md5
	$(call openroad_stage,lce_top,flow/top_floorplan.tcl,floorplan,$(TOP_ENVIRONMENT))

$(TOP_DIR)/pdn.md5: $(TOP_DIR)/floorplan.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< flow/setup.tcl flow/lce_top/settings.tcl flow/top_pdn.tcl)
$(TOP_DIR)/pdn.odb: $(TOP_DIR)/pdn.md5
	$(call openroad_stage,lce_top,flow/top_pdn.tcl,pdn,$(TOP_ENVIRONMENT))

$(TOP_DIR)/scan.md5: $(TOP_DIR)/pdn.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< flow/setup.tcl flow/scan_swap.tcl)
$(TOP_DIR)/scan.odb: $(TOP_DIR)/scan.md5
	$(call openroad_stage,lce_top,flow/scan_swap.tcl,scan,$(TOP_ENVIRONMENT))

$(TOP_DIR)/place.md5: $(TOP_DIR)/scan.odb FORCE | top-slice-views
	$(call content_stamp,$@,$< $(word 2,$(SLICE_VIEWS)) flow/setup.tcl flow/lce_top/settings.tcl flow/place.tcl flow/top_place.tcl sdc/lce_top_func.sdc)
$(TOP_DIR)/place.odb: $(TOP_DIR)/place.md5
	$(call openroad_stage,lce_top,flow/top_place.tcl,place,$(TOP_ENVIRONMENT))

$(TOP_DIR)/reports/place_timing_%.rpt: $(TOP_DIR)/place.odb flow/report_timing.tcl sdc/lce_top_%.sdc
	$(call openroad_stage,lce_top,flow/report_timing.tcl,place_timing_$*,MODE=$* $(TOP_ENVIRONMENT))

$(TOP_DIR)/place.png: $(TOP_DIR)/place.odb flow/image.tcl
	$(call openroad_stage,lce_top,flow/image.tcl,image,IMAGE_STAGE=place QT_QPA_PLATFORM=offscreen $(TOP_ENVIRONMENT))

$(TOP_DIR)/logs/route_estimate.log: $(TOP_DIR)/place.odb flow/route_estimate.tcl
	$(call openroad_stage,lce_top,flow/route_estimate.tcl,route_estimate,$(TOP_ENVIRONMENT))

# Bump feed points of the top's sign-off configuration, generated from the grid and committed
top-power-sources: $(TOP_DIR)/pdn.odb scripts/power_sources.tcl
	DATABASE=$(TOP_DIR)/pdn.odb OUTPUT=signoff/lce_top.power.toml \
	  $(OPENROAD_EXE) -no_init -no_splash -exit scripts/power_sources.tcl

.PHONY: top-floorplan top-pdn top-power-sources top-scan top-place top-congestion top-image top-check top-early
top-floorplan: $(TOP_DIR)/floorplan.odb
top-pdn: $(TOP_DIR)/pdn.odb
top-scan: $(TOP_DIR)/scan.odb
top-place: $(TOP_DIR)/place.odb $(TOP_DIR)/reports/place_timing_func.rpt $(TOP_DIR)/reports/place_timing_shift.rpt
top-congestion: $(TOP_DIR)/logs/route_estimate.log
top-image: $(TOP_DIR)/place.png
top-check: $(TOP_DIR)/place.odb
	FLOW_HOME=$(FLOW_HOME) $(TOP_ENVIRONMENT) $(OPENROAD_EXE) -python -no_init -no_splash -exit \
	  scripts/check_floorplan.py --level lce_top --db $(TOP_DIR)/place.odb --synth $(TOP_DIR)/synth/1_2_yosys.v
top-early: $(TOP_DIR)/synth/1_2_yosys.v
	signoff run signoff/lce_top.toml --early $(TOP_DIR)/synth/1_2_yosys.v
