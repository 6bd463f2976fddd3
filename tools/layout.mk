.DELETE_ON_ERROR:
LAYPNR ?= laypnr
LAYOUT_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

LANE_NETLIST ?= build/rdo_lane/synth/rdo_lane.v
LANE_SDC ?= constraints/rdo_lane.func.sdc
TOP_NETLIST ?= build/orford_rdo/synth/orford_rdo.v
TOP_SDC ?= constraints/orford_rdo.func.sdc
LANE_VIEWS ?= build/rdo_lane/views
TOP_VIEWS = build/orford_rdo/views

layout_env = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(CURDIR)/$(LANE_VIEWS)
lane_env = $(layout_env) BUILD=$(CURDIR)/build/rdo_lane NETLIST=$(abspath $(LANE_NETLIST)) SDC=$(abspath $(LANE_SDC))
top_env = $(layout_env) BUILD=$(CURDIR)/build/orford_rdo NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC))

define stage
mkdir -p $(dir $@)logs
$(1) $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(dir $@)logs/$(2).log flow/$(3)/$(2).tcl > /dev/null
endef

# stage stamps
LAYPNR_VERSION := $(shell $(LAYPNR) --version 2>/dev/null)
KLAYOUT_VERSION := $(shell $(KLAYOUT) -v 2>/dev/null)
layout_stamp = $(call content_stamp,$(filter-out FORCE,$^),$(LAYPNR_VERSION) $(PLATFORM_DIR))

lane_sdc_files := $(call sdc_files,$(LANE_SDC))
top_sdc_files := $(call sdc_files,$(TOP_SDC))
lane_inputs = flow/common.tcl flow/rdo_lane/settings.tcl $(lane_sdc_files) $(PLATFORM_DIR)/setRC.tcl
top_inputs = flow/common.tcl flow/orford_rdo/settings.tcl $(top_sdc_files) $(PLATFORM_DIR)/setRC.tcl
lane_stamps = build/rdo_lane/stamps
top_stamps = build/orford_rdo/stamps

# lane placement
$(lane_stamps)/floorplan.sha256: $(LANE_NETLIST) flow/rdo_lane/floorplan.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(lane_inputs) FORCE
	$(layout_stamp)
build/rdo_lane/floorplan.odb: $(lane_stamps)/floorplan.sha256
	$(call stage,$(lane_env),floorplan,rdo_lane)

$(lane_stamps)/scan.sha256: build/rdo_lane/floorplan.odb flow/rdo_lane/scan.tcl $(lane_inputs) FORCE
	$(layout_stamp)
build/rdo_lane/scan.odb: $(lane_stamps)/scan.sha256
	$(call stage,$(lane_env),scan,rdo_lane)

$(lane_stamps)/pdn.sha256: build/rdo_lane/scan.odb flow/rdo_lane/pdn.tcl $(lane_inputs) FORCE
	$(layout_stamp)
build/rdo_lane/pdn.odb: $(lane_stamps)/pdn.sha256
	$(call stage,$(lane_env),pdn,rdo_lane)

$(lane_stamps)/place.sha256: build/rdo_lane/pdn.odb flow/rdo_lane/place.tcl $(lane_inputs) FORCE
	$(layout_stamp)
build/rdo_lane/place.odb: $(lane_stamps)/place.sha256
	$(call stage,$(lane_env),place,rdo_lane)
build/rdo_lane/place.def: build/rdo_lane/place.odb
	@test -f $@

# lane routing
# the ECO fills the rows and writes the final database even when it has nothing to repair
$(lane_stamps)/cts.sha256: build/rdo_lane/place.odb flow/rdo_lane/cts.tcl $(lane_inputs) FORCE
	$(layout_stamp)
build/rdo_lane/cts.odb: $(lane_stamps)/cts.sha256
	$(call stage,$(lane_env),cts,rdo_lane)

$(lane_stamps)/grt.sha256: build/rdo_lane/cts.odb flow/rdo_lane/grt.tcl $(lane_inputs) FORCE
	$(layout_stamp)
build/rdo_lane/grt.odb: $(lane_stamps)/grt.sha256
	$(call stage,$(lane_env),grt,rdo_lane)

$(lane_stamps)/route.sha256: build/rdo_lane/grt.odb flow/rdo_lane/route.tcl $(lane_inputs) FORCE
	$(layout_stamp)
build/rdo_lane/route.odb: $(lane_stamps)/route.sha256
	$(call stage,$(lane_env),route,rdo_lane)

$(lane_stamps)/eco.sha256: build/rdo_lane/route.odb flow/rdo_lane/eco.tcl flow/eco_common.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(lane_inputs) FORCE
	$(layout_stamp)
build/rdo_lane/final.odb: $(lane_stamps)/eco.sha256
	$(call stage,$(lane_env),eco,rdo_lane)
build/rdo_lane/final.def build/rdo_lane/final.v build/rdo_lane/reports/eco.rpt: build/rdo_lane/final.odb
	@test -f $@

# lane views, one corner a session
lane_corners = ss tt ff
lane_views = $(LANE_VIEWS)/rdo_lane.lef $(foreach corner,$(lane_corners),$(LANE_VIEWS)/rdo_lane_$(corner).lib)
lane_view_files = $(lane_views) $(LANE_VIEWS)/rdo_lane.v $(foreach corner,$(lane_corners),$(LANE_VIEWS)/rdo_lane_$(corner).spef)

$(lane_stamps)/abstract.sha256: build/rdo_lane/final.odb flow/rdo_lane/abstract.tcl $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_VIEWS)/rdo_lane.lef $(LANE_VIEWS)/rdo_lane.v &: $(lane_stamps)/abstract.sha256
	mkdir -p $(LANE_VIEWS) build/rdo_lane/logs
	$(lane_env) VIEW_CORNER=none $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log build/rdo_lane/logs/abstract.log flow/rdo_lane/abstract.tcl > /dev/null

$(lane_stamps)/views.sha256: build/rdo_lane/final.odb flow/rdo_lane/abstract.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_VIEWS)/rdo_lane_%.lib $(LANE_VIEWS)/rdo_lane_%.spef: $(lane_stamps)/views.sha256
	mkdir -p $(LANE_VIEWS) build/rdo_lane/logs
	$(lane_env) VIEW_CORNER=$* $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log build/rdo_lane/logs/view_$*.log flow/rdo_lane/abstract.tcl > /dev/null

# top placement and routing, with the lanes read from their views
lane_lef = $(LANE_VIEWS)/rdo_lane.lef
lane_lib = $(foreach corner,$(1),$(LANE_VIEWS)/rdo_lane_$(corner).lib)

$(top_stamps)/floorplan.sha256: $(TOP_NETLIST) flow/orford_rdo/floorplan.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(lane_lef) $(call lane_lib,ss) $(top_inputs) FORCE
	$(layout_stamp)
build/orford_rdo/floorplan.odb: $(top_stamps)/floorplan.sha256
	$(call stage,$(top_env),floorplan,orford_rdo)

$(top_stamps)/scan.sha256: build/orford_rdo/floorplan.odb flow/orford_rdo/scan.tcl $(call lane_lib,ss) $(top_inputs) FORCE
	$(layout_stamp)
build/orford_rdo/scan.odb: $(top_stamps)/scan.sha256
	$(call stage,$(top_env),scan,orford_rdo)

$(top_stamps)/pdn.sha256: build/orford_rdo/scan.odb flow/orford_rdo/pdn.tcl $(call lane_lib,ss) $(top_inputs) FORCE
	$(layout_stamp)
build/orford_rdo/pdn.odb: $(top_stamps)/pdn.sha256
	$(call stage,$(top_env),pdn,orford_rdo)

$(top_stamps)/place.sha256: build/orford_rdo/pdn.odb flow/orford_rdo/place.tcl $(call lane_lib,ss) $(top_inputs) FORCE
	$(layout_stamp)
build/orford_rdo/place.odb: $(top_stamps)/place.sha256
	$(call stage,$(top_env),place,orford_rdo)
build/orford_rdo/place.def: build/orford_rdo/place.odb
	@test -f $@

$(top_stamps)/cts.sha256: build/orford_rdo/place.odb flow/orford_rdo/cts.tcl $(call lane_lib,ss ff) $(top_inputs) FORCE
	$(layout_stamp)
build/orford_rdo/cts.odb: $(top_stamps)/cts.sha256
	$(call stage,$(top_env),cts,orford_rdo)

$(top_stamps)/grt.sha256: build/orford_rdo/cts.odb flow/orford_rdo/grt.tcl $(call lane_lib,ss ff) $(top_inputs) FORCE
	$(layout_stamp)
build/orford_rdo/grt.odb: $(top_stamps)/grt.sha256
	$(call stage,$(top_env),grt,orford_rdo)

$(top_stamps)/route.sha256: build/orford_rdo/grt.odb flow/orford_rdo/route.tcl $(call lane_lib,ss ff) $(top_inputs) FORCE
	$(layout_stamp)
build/orford_rdo/route.odb: $(top_stamps)/route.sha256
	$(call stage,$(top_env),route,orford_rdo)

$(top_stamps)/eco.sha256: build/orford_rdo/route.odb flow/orford_rdo/eco.tcl flow/eco_common.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(call lane_lib,ss ff) $(top_inputs) FORCE
	$(layout_stamp)
build/orford_rdo/final.odb: $(top_stamps)/eco.sha256
	$(call stage,$(top_env),eco,orford_rdo)
build/orford_rdo/final.def build/orford_rdo/final.v build/orford_rdo/reports/eco.rpt: build/orford_rdo/final.odb
	@test -f $@

# top views, one corner a session
top_corners = ss tt ff
top_view_files = $(TOP_VIEWS)/orford_rdo.lef $(TOP_VIEWS)/orford_rdo.v \
  $(foreach corner,$(top_corners),$(TOP_VIEWS)/orford_rdo_$(corner).lib $(TOP_VIEWS)/orford_rdo_$(corner).spef)

$(top_stamps)/abstract.sha256: build/orford_rdo/final.odb flow/orford_rdo/abstract.tcl $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_VIEWS)/orford_rdo.lef $(TOP_VIEWS)/orford_rdo.v &: $(top_stamps)/abstract.sha256
	mkdir -p $(TOP_VIEWS) build/orford_rdo/logs
	$(top_env) VIEW_CORNER=none $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log build/orford_rdo/logs/abstract.log flow/orford_rdo/abstract.tcl > /dev/null

$(top_stamps)/views.sha256: build/orford_rdo/final.odb flow/orford_rdo/abstract.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(call lane_lib,$(top_corners)) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_VIEWS)/orford_rdo_%.lib $(TOP_VIEWS)/orford_rdo_%.spef: $(top_stamps)/views.sha256
	mkdir -p $(TOP_VIEWS) build/orford_rdo/logs
	$(top_env) VIEW_CORNER=$* $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log build/orford_rdo/logs/view_$*.log flow/orford_rdo/abstract.tcl > /dev/null

# parasitics for the checks
# the kit has one set of RC rules, so the corners' extractions differ only in rounding and the typical
# one serves
build/rdo_lane/final.spef: $(LANE_VIEWS)/rdo_lane_tt.spef
	cp $< $@
build/orford_rdo/final.spef: $(TOP_VIEWS)/orford_rdo_tt.spef
	cp $< $@

# routed timing per corner
report_corners = ss ff
build/rdo_lane/reports/final_%.log: build/rdo_lane/final.odb flow/report.tcl
	mkdir -p $(dir $@)
	$(lane_env) LEVEL=rdo_lane STAGE=final REPORT_CORNER=$* PARASITICS=extracted $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $@ flow/report.tcl > /dev/null
build/orford_rdo/reports/final_%.log: build/orford_rdo/final.odb flow/report.tcl
	mkdir -p $(dir $@)
	$(top_env) LEVEL=orford_rdo STAGE=final REPORT_CORNER=$* PARASITICS=extracted $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $@ flow/report.tcl > /dev/null

# GDS merge
# the SRAMs stay empty because the kit draws none
kit_lefs = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
kit_gds = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
lane_macro_lefs = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
top_macro_lefs = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(abspath $(lane_lef))
gds_stamp = $(call content_stamp,$(filter-out FORCE,$^),$(KLAYOUT_VERSION) $(kit_lefs) $(kit_gds) $(1))
define merge_gds
mkdir -p $(dir $@)logs
$(KLAYOUT) -zz -r flow/merge_gds.py -rd platform=$(PLATFORM_DIR) -rd source=$(2) -rd out=$@ -rd top=$(1) \
  -rd lefs='$(kit_lefs) $(3)' -rd gds='$(kit_gds)' -rd empty='fake*' $(4) > $(dir $@)logs/gds.log 2>&1 || { cat $(dir $@)logs/gds.log; exit 1; }
endef

$(lane_stamps)/gds.sha256: build/rdo_lane/final.def flow/merge_gds.py FORCE
	$(call gds_stamp,$(lane_macro_lefs))
build/rdo_lane/final.gds: $(lane_stamps)/gds.sha256
	$(call merge_gds,rdo_lane,build/rdo_lane/final.def,$(lane_macro_lefs))

$(top_stamps)/gds.sha256: build/orford_rdo/final.def build/rdo_lane/final.gds $(lane_lef) flow/merge_gds.py FORCE
	$(call gds_stamp,$(top_macro_lefs))
build/orford_rdo/final.gds: $(top_stamps)/gds.sha256
	$(call merge_gds,orford_rdo,build/orford_rdo/final.def,$(top_macro_lefs),-rd blocks=rdo_lane=build/rdo_lane/final.gds)

# hand-off
define handoff_copy
@mkdir -p $(@D)
@if cmp -s $< $@; then touch $@; else echo "cp $< $@"; cp $< $@; fi
endef
# the lane's first budget set is handed over beside the second, which its constraints source
lane_handoff_sdc = $(sort $(filter constraints/%,$(call sdc_files,constraints/rdo_lane.func.sdc constraints/rdo_lane.shift.sdc)) \
  constraints/rdo_lane.budget_v1.tcl)
top_handoff_sdc = $(filter constraints/%,$(call sdc_files,constraints/orford_rdo.func.sdc constraints/orford_rdo.shift.sdc))
lane_handoff = build/handoff/rdo_lane/rdo_lane.gds $(patsubst $(LANE_VIEWS)/%,build/handoff/rdo_lane/%,$(lane_view_files)) \
  $(patsubst constraints/%,build/handoff/rdo_lane/%,$(lane_handoff_sdc))
top_handoff = build/handoff/orford_rdo/orford_rdo.gds $(patsubst $(TOP_VIEWS)/%,build/handoff/orford_rdo/%,$(top_view_files)) \
  $(patsubst constraints/%,build/handoff/orford_rdo/%,$(top_handoff_sdc))

build/handoff/rdo_lane/rdo_lane.gds: build/rdo_lane/final.gds
	$(handoff_copy)
$(filter-out %.gds %.sdc %.tcl,$(lane_handoff)): build/handoff/rdo_lane/%: $(LANE_VIEWS)/%
	$(handoff_copy)
$(filter %.sdc %.tcl,$(lane_handoff)): build/handoff/rdo_lane/%: constraints/%
	$(handoff_copy)

build/handoff/orford_rdo/orford_rdo.gds: build/orford_rdo/final.gds
	$(handoff_copy)
$(filter-out %.gds %.sdc %.tcl,$(top_handoff)): build/handoff/orford_rdo/%: $(TOP_VIEWS)/%
	$(handoff_copy)
$(filter %.sdc %.tcl,$(top_handoff)): build/handoff/orford_rdo/%: constraints/%
	$(handoff_copy)

# layout images
build/%/place.png: build/%/place.odb scripts/layout_image.tcl
	LEVEL=$* STAGE=place BUILD=$(CURDIR)/build/$* PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(CURDIR)/$(LANE_VIEWS) IMAGE=$(realpath $(dir $@))/$(notdir $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) scripts/layout_image.tcl > build/$*/logs/image.log

# um a pixel, so that each routed picture stays under 500 kB
routed_resolution_rdo_lane = 0.25
routed_resolution_orford_rdo = 0.45
build/%/routed.png: build/%/final.def scripts/layout_image.tcl
	LEVEL=$* STAGE=final IMAGE_RESOLUTION=$(routed_resolution_$*) BUILD=$(CURDIR)/build/$* PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(CURDIR)/$(LANE_VIEWS) IMAGE=$(realpath $(dir $@))/$(notdir $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) scripts/layout_image.tcl > build/$*/logs/image_routed.log

.PHONY: place-rdo_lane abstract-rdo_lane place-orford_rdo check-floorplan check-floorplan-bad layout-images
.PHONY: route-lane gds-lane views-lane route-top gds-top views-top handoff-lane handoff-top routed-images overview-image
place-rdo_lane: build/rdo_lane/place.odb
abstract-rdo_lane: $(lane_views)
place-orford_rdo: build/orford_rdo/place.odb
route-lane: build/rdo_lane/final.odb build/rdo_lane/reports/eco.rpt $(foreach corner,$(report_corners),build/rdo_lane/reports/final_$(corner).log)
gds-lane: build/rdo_lane/final.gds
views-lane: $(lane_view_files)
route-top: build/orford_rdo/final.odb build/orford_rdo/reports/eco.rpt $(foreach corner,$(report_corners),build/orford_rdo/reports/final_$(corner).log)
gds-top: build/orford_rdo/final.gds
views-top: $(top_view_files)
handoff-lane: $(lane_handoff)
handoff-top: $(top_handoff)

check-floorplan: build/rdo_lane/place.odb build/orford_rdo/place.odb
	$(PYTHON) scripts/check_floorplan.py rdo_lane build/rdo_lane/place.def
	$(PYTHON) scripts/check_floorplan.py orford_rdo build/orford_rdo/place.def

# the bad case must be refused by the check itself (exit 1), not by a crash (exit 2)
check-floorplan-bad:
	$(PYTHON) scripts/check_floorplan.py rdo_lane tests/cases/floorplan_bad/place.def --settings tests/cases/floorplan_bad/settings.tcl; \
	  test $$? -eq 1

layout-images: build/rdo_lane/place.png build/orford_rdo/place.png
	cp build/rdo_lane/place.png doc/img/rdo_lane_placed.png
	cp build/orford_rdo/place.png doc/img/orford_rdo_placed.png

# the README's picture of the assembled design: cells and macros of the routed top, without wires
build/orford_rdo/overview.png: build/orford_rdo/final.def scripts/layout_image.tcl
	LEVEL=orford_rdo STAGE=final IMAGE_CELLS_ONLY=1 IMAGE_RESOLUTION=0.2 BUILD=$(CURDIR)/build/orford_rdo PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(CURDIR)/$(LANE_VIEWS) IMAGE=$(realpath $(dir $@))/$(notdir $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) scripts/layout_image.tcl > build/orford_rdo/logs/image_overview.log

overview-image: build/orford_rdo/overview.png
	cp build/orford_rdo/overview.png doc/img/orford_rdo_overview.png

routed-images: build/rdo_lane/routed.png build/orford_rdo/routed.png
	cp build/rdo_lane/routed.png doc/img/rdo_lane_routed.png
	cp build/orford_rdo/routed.png doc/img/orford_rdo_routed.png
