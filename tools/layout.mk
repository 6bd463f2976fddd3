.DELETE_ON_ERROR:
LAYPNR ?= laypnr
LAYOUT_THREADS ?= 4
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON ?= python3

LANE_NETLIST ?= $(LANE_B)/synth/rdo_lane.v
LANE_SDC ?= constraints/$(LANE_LEVEL).func.sdc
TOP_NETLIST ?= $(TOP_BASE_B)/synth/orford_rdo.v
TOP_SDC ?= constraints/$(TOP_LEVEL).func.sdc
LANE_VIEWS ?= $(LANE_B)/views
TOP_VIEWS = $(TOP_B)/views

# both levels' stages mend hold only where it misses, by the hook in layout_hooks.tcl
layout_hooks = tools/layout_hooks.tcl
layout_env = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(CURDIR)/$(LANE_VIEWS) LAYOUT_HOOKS=$(CURDIR)/$(layout_hooks)
lane_env = $(layout_env) BUILD=$(CURDIR)/$(LANE_B) NETLIST=$(abspath $(LANE_NETLIST)) SDC=$(abspath $(LANE_SDC))
top_base_env = $(layout_env) BUILD=$(CURDIR)/$(TOP_BASE_B) NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC))
top_env = $(layout_env) BUILD=$(CURDIR)/$(TOP_B) NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC))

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
lane_inputs = flow/common.tcl flow/rdo_lane/settings.tcl flow/rdo_lane/pins.csv $(layout_hooks) $(lane_sdc_files) $(PLATFORM_DIR)/setRC.tcl
top_inputs = flow/common.tcl flow/orford_rdo/settings.tcl $(layout_hooks) $(top_sdc_files) $(PLATFORM_DIR)/setRC.tcl
lane_stamps = $(LANE_B)/stamps
top_base_stamps = $(TOP_BASE_B)/stamps
top_stamps = $(TOP_B)/stamps

# lane placement
$(lane_stamps)/floorplan.sha256: $(LANE_NETLIST) flow/rdo_lane/floorplan.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_B)/floorplan.odb: $(lane_stamps)/floorplan.sha256
	$(call stage,$(lane_env),floorplan,rdo_lane)

$(lane_stamps)/scan.sha256: $(LANE_B)/floorplan.odb flow/rdo_lane/scan.tcl $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_B)/scan.odb: $(lane_stamps)/scan.sha256
	$(call stage,$(lane_env),scan,rdo_lane)

$(lane_stamps)/pdn.sha256: $(LANE_B)/scan.odb flow/rdo_lane/pdn.tcl $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_B)/pdn.odb: $(lane_stamps)/pdn.sha256
	$(call stage,$(lane_env),pdn,rdo_lane)

$(lane_stamps)/place.sha256: $(LANE_B)/pdn.odb flow/rdo_lane/place.tcl $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_B)/place.odb: $(lane_stamps)/place.sha256
	$(call stage,$(lane_env),place,rdo_lane)
$(LANE_B)/place.def: $(LANE_B)/place.odb
	@test -f $@

# lane routing
# the ECO fills the rows and writes the final database even when it has nothing to repair
$(lane_stamps)/cts.sha256: $(LANE_B)/place.odb flow/rdo_lane/cts.tcl $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_B)/cts.odb: $(lane_stamps)/cts.sha256
	$(call stage,$(lane_env),cts,rdo_lane)

$(lane_stamps)/grt.sha256: $(LANE_B)/cts.odb flow/rdo_lane/grt.tcl $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_B)/grt.odb: $(lane_stamps)/grt.sha256
	$(call stage,$(lane_env),grt,rdo_lane)

$(lane_stamps)/route.sha256: $(LANE_B)/grt.odb flow/rdo_lane/route.tcl $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_B)/route.odb: $(lane_stamps)/route.sha256
	$(call stage,$(lane_env),route,rdo_lane)

$(lane_stamps)/eco.sha256: $(LANE_B)/route.odb flow/rdo_lane/eco.tcl flow/eco_common.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_B)/final.odb: $(lane_stamps)/eco.sha256
	$(call stage,$(lane_env),eco,rdo_lane)
$(LANE_B)/final.def $(LANE_B)/final.v $(LANE_B)/reports/eco.rpt: $(LANE_B)/final.odb
	@test -f $@

# lane views, one corner a session
lane_corners = ss tt ff
lane_views = $(LANE_VIEWS)/rdo_lane.lef $(foreach corner,$(lane_corners),$(LANE_VIEWS)/rdo_lane_$(corner).lib)
lane_view_files = $(lane_views) $(LANE_VIEWS)/rdo_lane.v $(foreach corner,$(lane_corners),$(LANE_VIEWS)/rdo_lane_$(corner).spef)

$(lane_stamps)/abstract.sha256: $(LANE_B)/final.odb flow/rdo_lane/abstract.tcl $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_VIEWS)/rdo_lane.lef $(LANE_VIEWS)/rdo_lane.v &: $(lane_stamps)/abstract.sha256
	mkdir -p $(LANE_VIEWS) $(LANE_B)/logs
	$(lane_env) VIEW_CORNER=none $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(LANE_B)/logs/abstract.log flow/rdo_lane/abstract.tcl > /dev/null

$(lane_stamps)/views.sha256: $(LANE_B)/final.odb flow/rdo_lane/abstract.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(lane_inputs) FORCE
	$(layout_stamp)
$(LANE_VIEWS)/rdo_lane_%.lib $(LANE_VIEWS)/rdo_lane_%.spef: $(lane_stamps)/views.sha256
	mkdir -p $(LANE_VIEWS) $(LANE_B)/logs
	$(lane_env) VIEW_CORNER=$* $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(LANE_B)/logs/view_$*.log flow/rdo_lane/abstract.tcl > /dev/null

# top placement and routing, with the lanes read from their views
lane_lef = $(LANE_VIEWS)/rdo_lane.lef
lane_lib = $(foreach corner,$(1),$(LANE_VIEWS)/rdo_lane_$(corner).lib)

$(top_base_stamps)/floorplan.sha256: $(TOP_NETLIST) flow/orford_rdo/floorplan.tcl $(PLATFORM_DIR)/openRoad/make_tracks.tcl $(lane_lef) $(call lane_lib,ss) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_BASE_B)/floorplan.odb: $(top_base_stamps)/floorplan.sha256
	$(call stage,$(top_base_env),floorplan,orford_rdo)

$(top_base_stamps)/scan.sha256: $(TOP_BASE_B)/floorplan.odb flow/orford_rdo/scan.tcl $(call lane_lib,ss) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_BASE_B)/scan.odb: $(top_base_stamps)/scan.sha256
	$(call stage,$(top_base_env),scan,orford_rdo)

$(top_base_stamps)/pdn.sha256: $(TOP_BASE_B)/scan.odb flow/orford_rdo/pdn.tcl $(call lane_lib,ss) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_BASE_B)/pdn.odb: $(top_base_stamps)/pdn.sha256
	$(call stage,$(top_base_env),pdn,orford_rdo)

$(top_base_stamps)/place.sha256: $(TOP_BASE_B)/pdn.odb flow/orford_rdo/place.tcl $(call lane_lib,ss) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_BASE_B)/place.odb: $(top_base_stamps)/place.sha256
	$(call stage,$(top_base_env),place,orford_rdo)
$(TOP_BASE_B)/place.def: $(TOP_BASE_B)/place.odb
	@test -f $@

$(top_base_stamps)/cts.sha256: $(TOP_BASE_B)/place.odb flow/orford_rdo/cts.tcl $(call lane_lib,ss ff) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_BASE_B)/cts.odb: $(top_base_stamps)/cts.sha256
	$(call stage,$(top_base_env),cts,orford_rdo)

$(top_base_stamps)/grt.sha256: $(TOP_BASE_B)/cts.odb flow/orford_rdo/grt.tcl $(call lane_lib,ss ff) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_BASE_B)/grt.odb: $(top_base_stamps)/grt.sha256
	$(call stage,$(top_base_env),grt,orford_rdo)

$(top_base_stamps)/route.sha256: $(TOP_BASE_B)/grt.odb flow/orford_rdo/route.tcl $(call lane_lib,ss ff) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_BASE_B)/route.odb: $(top_base_stamps)/route.sha256
	$(call stage,$(top_base_env),route,orford_rdo)

$(top_base_stamps)/eco.sha256: $(TOP_BASE_B)/route.odb flow/orford_rdo/eco.tcl flow/eco_common.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(call lane_lib,ss ff) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_BASE_B)/final.odb: $(top_base_stamps)/eco.sha256
	$(call stage,$(top_base_env),eco,orford_rdo)
$(TOP_BASE_B)/final.def $(TOP_BASE_B)/final.v $(TOP_BASE_B)/reports/eco.rpt: $(TOP_BASE_B)/final.odb
	@test -f $@

ifneq ($(eco_patches),)
# metal-only ECO of the top on the base's final database, from spare cells (flow/orford_rdo/metal_eco.tcl)
eco_patch = $(TOP_B)/patch/patch.tcl
eco_changed = $(shell sed -e 's/\#.*//' eco/changed_registers.txt)

$(eco_patch): $(TOP_B)/spare_synth/orford_rdo.v $(TOP_BASE_B)/synth/orford_rdo.v scripts/eco_patch.py eco/changed_registers.txt
	mkdir -p $(dir $@)
	$(PYTHON) scripts/eco_patch.py $(TOP_B)/spare_synth/orford_rdo.v $(TOP_BASE_B)/synth/orford_rdo.v --top orford_rdo \
	  $(foreach register,$(eco_changed),--changed '$(register)') --macro fakeram_256x128 --macro rdo_lane -o $@.next > $(dir $@)patch.log \
	  || { cat $(dir $@)patch.log; exit 1; }
	cat $(dir $@)patch.log
	@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi

$(top_stamps)/metal_eco.sha256: $(TOP_BASE_B)/final.odb $(eco_patch) flow/orford_rdo/metal_eco.tcl flow/eco_common.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(call lane_lib,ss ff) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_B)/final.odb: $(top_stamps)/metal_eco.sha256
	mkdir -p $(TOP_B)/logs
	$(top_env) BASE=$(CURDIR)/$(TOP_BASE_B) PATCH=$(CURDIR)/$(eco_patch) $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) \
	  -log $(TOP_B)/logs/metal_eco.log flow/orford_rdo/metal_eco.tcl > /dev/null
$(TOP_B)/final.def $(TOP_B)/final.v $(TOP_B)/reports/metal_eco.rpt: $(TOP_B)/final.odb
	@test -f $@
endif

# top views, one corner a session
top_corners = ss tt ff
top_view_files = $(TOP_VIEWS)/orford_rdo.lef $(TOP_VIEWS)/orford_rdo.v \
  $(foreach corner,$(top_corners),$(TOP_VIEWS)/orford_rdo_$(corner).lib $(TOP_VIEWS)/orford_rdo_$(corner).spef)

$(top_stamps)/abstract.sha256: $(TOP_B)/final.odb flow/orford_rdo/abstract.tcl $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_VIEWS)/orford_rdo.lef $(TOP_VIEWS)/orford_rdo.v &: $(top_stamps)/abstract.sha256
	mkdir -p $(TOP_VIEWS) $(TOP_B)/logs
	$(top_env) VIEW_CORNER=none $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(TOP_B)/logs/abstract.log flow/orford_rdo/abstract.tcl > /dev/null

$(top_stamps)/views.sha256: $(TOP_B)/final.odb flow/orford_rdo/abstract.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(call lane_lib,$(top_corners)) $(top_inputs) FORCE
	$(layout_stamp)
$(TOP_VIEWS)/orford_rdo_%.lib $(TOP_VIEWS)/orford_rdo_%.spef: $(top_stamps)/views.sha256
	mkdir -p $(TOP_VIEWS) $(TOP_B)/logs
	$(top_env) VIEW_CORNER=$* $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(TOP_B)/logs/view_$*.log flow/orford_rdo/abstract.tcl > /dev/null

# parasitics for the checks
# the kit has one set of RC rules, so the corners' extractions differ only in rounding and the typical
# one serves
$(LANE_B)/final.spef: $(LANE_VIEWS)/rdo_lane_tt.spef
	cp $< $@
$(TOP_B)/final.spef: $(TOP_VIEWS)/orford_rdo_tt.spef
	cp $< $@

# routed timing per corner
report_corners = ss ff
$(LANE_B)/reports/final_%.log: $(LANE_B)/final.odb flow/report.tcl
	mkdir -p $(dir $@)
	$(lane_env) LEVEL=rdo_lane STAGE=final REPORT_CORNER=$* PARASITICS=extracted $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $@ flow/report.tcl > /dev/null
$(TOP_B)/reports/final_%.log: $(TOP_B)/final.odb flow/report.tcl
	mkdir -p $(dir $@)
	$(top_env) LEVEL=orford_rdo STAGE=final REPORT_CORNER=$* PARASITICS=extracted $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $@ flow/report.tcl > /dev/null

# clock arrivals at both levels and the clock tree paths of their timing views, one level and corner a
# session, on the parasitics that the last ECO stage extracted
CLOCK_TABLES_DIR ?= $(B)/clock_tables
LANE_ARRIVAL_SPEF ?= $(LANE_B)/eco.spef
TOP_ARRIVAL_SPEF ?= $(TOP_B)/$(if $(eco_patches),metal_eco,eco).spef
clock_corners = ss tt ff

# level, environment, parasitics, folder of the level's timing views
define clock_arrivals
for corner in $(clock_corners); do \
  $(2) LEVEL=$(1) CORNER=$$corner SPEF=$(abspath $(3)) LIBERTY=$(abspath $(4))/$(1)_$$corner.lib \
    REPORT=$(abspath $(CLOCK_TABLES_DIR))/$(1)_$$corner.txt $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) \
    -log $(CLOCK_TABLES_DIR)/$(1)_$$corner.log scripts/clock_arrivals.tcl > /dev/null \
    || { tail -n 2 $(CLOCK_TABLES_DIR)/$(1)_$$corner.log; exit 1; }; \
done
endef

.PHONY: clock-tables
clock-tables:
	mkdir -p $(CLOCK_TABLES_DIR)
	$(call clock_arrivals,rdo_lane,$(lane_env),$(LANE_ARRIVAL_SPEF),$(LANE_VIEWS))
	$(call clock_arrivals,orford_rdo,$(top_env),$(TOP_ARRIVAL_SPEF),$(TOP_VIEWS))
	cat $(foreach level,rdo_lane orford_rdo,$(foreach corner,$(clock_corners),$(CLOCK_TABLES_DIR)/$(level)_$(corner).txt))

# worst slack into and out of each SRAM of both levels, with its clock arrival and the hold cells in
# front of its inputs, one level and corner a session, on the parasitics that the last ECO stage extracted
MACRO_TABLES_DIR ?= $(B)/macro_tables
macro_corners = ss ff

# level, environment, parasitics
define macro_timing
for corner in $(macro_corners); do \
  $(2) LEVEL=$(1) CORNER=$$corner SPEF=$(abspath $(3)) REPORT=$(abspath $(MACRO_TABLES_DIR))/$(1)_$$corner.txt \
    $(LAYPNR) -exit -no_splash -threads $(LAYOUT_THREADS) -log $(MACRO_TABLES_DIR)/$(1)_$$corner.log \
    scripts/macro_timing.tcl > /dev/null || { tail -n 2 $(MACRO_TABLES_DIR)/$(1)_$$corner.log; exit 1; }; \
done
endef

.PHONY: macro-tables
macro-tables:
	mkdir -p $(MACRO_TABLES_DIR)
	$(call macro_timing,rdo_lane,$(lane_env),$(LANE_ARRIVAL_SPEF))
	$(call macro_timing,orford_rdo,$(top_env),$(TOP_ARRIVAL_SPEF))
	cat $(foreach level,rdo_lane orford_rdo,$(foreach corner,$(macro_corners),$(MACRO_TABLES_DIR)/$(level)_$(corner).txt))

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

$(lane_stamps)/gds.sha256: $(LANE_B)/final.def flow/merge_gds.py FORCE
	$(call gds_stamp,$(lane_macro_lefs))
$(LANE_B)/final.gds: $(lane_stamps)/gds.sha256
	$(call merge_gds,rdo_lane,$(LANE_B)/final.def,$(lane_macro_lefs))

$(top_stamps)/gds.sha256: $(TOP_B)/final.def $(LANE_B)/final.gds $(lane_lef) flow/merge_gds.py FORCE
	$(call gds_stamp,$(top_macro_lefs))
$(TOP_B)/final.gds: $(top_stamps)/gds.sha256
	$(call merge_gds,orford_rdo,$(TOP_B)/final.def,$(top_macro_lefs),-rd blocks=rdo_lane=$(LANE_B)/final.gds)

# hand-off
define handoff_copy
@mkdir -p $(@D)
@if cmp -s $< $@; then touch $@; else echo "cp $< $@"; cp $< $@; fi
endef
# the lane's first budget set is handed over beside the second, which its constraints source
lane_handoff_sdc = $(sort $(filter constraints/%,$(call sdc_files,constraints/$(LANE_LEVEL).func.sdc constraints/$(LANE_LEVEL).shift.sdc)) \
  constraints/rdo_lane.budget_v1.tcl)
top_handoff_sdc = $(filter constraints/%,$(call sdc_files,constraints/$(TOP_LEVEL).func.sdc constraints/$(TOP_LEVEL).shift.sdc))
lane_handoff = $(B)/handoff/rdo_lane/rdo_lane.gds $(patsubst $(LANE_VIEWS)/%,$(B)/handoff/rdo_lane/%,$(lane_view_files)) \
  $(patsubst constraints/%,$(B)/handoff/rdo_lane/%,$(lane_handoff_sdc))
top_handoff = $(B)/handoff/orford_rdo/orford_rdo.gds $(patsubst $(TOP_VIEWS)/%,$(B)/handoff/orford_rdo/%,$(top_view_files)) \
  $(patsubst constraints/%,$(B)/handoff/orford_rdo/%,$(top_handoff_sdc))

$(B)/handoff/rdo_lane/rdo_lane.gds: $(LANE_B)/final.gds
	$(handoff_copy)
$(filter-out %.gds %.sdc %.tcl,$(lane_handoff)): $(B)/handoff/rdo_lane/%: $(LANE_VIEWS)/%
	$(handoff_copy)
$(filter %.sdc %.tcl,$(lane_handoff)): $(B)/handoff/rdo_lane/%: constraints/%
	$(handoff_copy)

$(B)/handoff/orford_rdo/orford_rdo.gds: $(TOP_B)/final.gds
	$(handoff_copy)
$(filter-out %.gds %.sdc %.tcl,$(top_handoff)): $(B)/handoff/orford_rdo/%: $(TOP_VIEWS)/%
	$(handoff_copy)
$(filter %.sdc %.tcl,$(top_handoff)): $(B)/handoff/orford_rdo/%: constraints/%
	$(handoff_copy)

# layout images
# the top's placement is its base's
level_of = $(patsubst %_base,%,$(1))
$(B)/%/place.png: $(B)/%/place.odb scripts/layout_image.tcl
	LEVEL=$(call level_of,$*) STAGE=place BUILD=$(CURDIR)/$(B)/$* PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(CURDIR)/$(LANE_VIEWS) IMAGE=$(realpath $(dir $@))/$(notdir $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) scripts/layout_image.tcl > $(B)/$*/logs/image.log

# um a pixel, so that each routed picture stays under 500 kB
routed_resolution_rdo_lane = 0.25
routed_resolution_orford_rdo = 0.45
$(B)/%/routed.png: $(B)/%/final.def scripts/layout_image.tcl
	LEVEL=$* STAGE=final IMAGE_RESOLUTION=$(routed_resolution_$*) BUILD=$(CURDIR)/$(B)/$* PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(CURDIR)/$(LANE_VIEWS) IMAGE=$(realpath $(dir $@))/$(notdir $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) scripts/layout_image.tcl > $(B)/$*/logs/image_routed.log

.PHONY: place-rdo_lane abstract-rdo_lane place-orford_rdo check-floorplan check-floorplan-bad layout-images
.PHONY: route-lane gds-lane views-lane route-top gds-top views-top handoff-lane handoff-top routed-images overview-image
place-rdo_lane: $(LANE_B)/place.odb
abstract-rdo_lane: $(lane_views)
place-orford_rdo: $(TOP_BASE_B)/place.odb
route-lane: $(LANE_B)/final.odb $(LANE_B)/reports/eco.rpt $(foreach corner,$(report_corners),$(LANE_B)/reports/final_$(corner).log)
gds-lane: $(LANE_B)/final.gds
views-lane: $(lane_view_files)
route-top: $(TOP_B)/final.odb $(TOP_BASE_B)/reports/eco.rpt $(if $(eco_patches),$(TOP_B)/reports/metal_eco.rpt) $(foreach corner,$(report_corners),$(TOP_B)/reports/final_$(corner).log)
gds-top: $(TOP_B)/final.gds
views-top: $(top_view_files)
handoff-lane: $(lane_handoff)
handoff-top: $(top_handoff)

check-floorplan: $(LANE_B)/place.odb $(TOP_BASE_B)/place.odb
	$(PYTHON) scripts/check_floorplan.py rdo_lane $(LANE_B)/place.def
	VIEWS=$(CURDIR)/$(LANE_VIEWS) $(PYTHON) scripts/check_floorplan.py orford_rdo $(TOP_BASE_B)/place.def

# the bad case must be refused by the check itself (exit 1), not by a crash (exit 2)
check-floorplan-bad:
	$(PYTHON) scripts/check_floorplan.py rdo_lane tests/cases/floorplan_bad/place.def --settings tests/cases/floorplan_bad/settings.tcl; \
	  test $$? -eq 1

layout-images: $(LANE_B)/place.png $(TOP_BASE_B)/place.png
	cp $(LANE_B)/place.png doc/img/rdo_lane_placed.png
	cp $(TOP_BASE_B)/place.png doc/img/orford_rdo_placed.png

# the lane's north pins and the band in front of them, routed
lane_die_height := $(shell sed -n 's/^set die_height \([0-9.]*\)$$/\1/p' flow/rdo_lane/settings.tcl)
pin_band_area := $(shell awk 'BEGIN {printf "10.0 %.2f 20.0 %.2f", $(lane_die_height) - 3.56, $(lane_die_height)}')
$(LANE_B)/pin_band.png: $(LANE_B)/final.def scripts/layout_image.tcl
	LEVEL=rdo_lane STAGE=final IMAGE_AREA='$(pin_band_area)' IMAGE_RESOLUTION=0.005 BUILD=$(CURDIR)/$(LANE_B) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(CURDIR)/$(LANE_VIEWS) IMAGE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) scripts/layout_image.tcl > $(LANE_B)/logs/image_pin_band.log

.PHONY: pin-band-image
pin-band-image: $(LANE_B)/pin_band.png
	cp $(LANE_B)/pin_band.png doc/img/rdo_lane_pin_band.png

# the README's picture of the assembled design: cells and macros of the routed top, without wires
$(TOP_B)/overview.png: $(TOP_B)/final.def scripts/layout_image.tcl
	LEVEL=orford_rdo STAGE=final IMAGE_CELLS_ONLY=1 IMAGE_RESOLUTION=0.2 BUILD=$(CURDIR)/$(TOP_B) PLATFORM_DIR=$(PLATFORM_DIR) VIEWS=$(CURDIR)/$(LANE_VIEWS) IMAGE=$(realpath $(dir $@))/$(notdir $@) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(LAYOUT_THREADS) scripts/layout_image.tcl > $(TOP_B)/logs/image_overview.log

overview-image: $(TOP_B)/overview.png
	cp $(TOP_B)/overview.png doc/img/orford_rdo_overview.png

routed-images: $(LANE_B)/routed.png $(TOP_B)/routed.png
	cp $(LANE_B)/routed.png doc/img/rdo_lane_routed.png
	cp $(TOP_B)/routed.png doc/img/orford_rdo_routed.png
