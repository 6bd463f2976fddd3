GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
PYTHON ?= python3

KIT_LIB = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBERTY = $(foreach vt,LVT RVT SLVT,$(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
MACRO_LIBERTY = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_128x64,$(KIT_LIB)/$(macro).lib)
SYNTH_LIBERTY = $(SS_LIBERTY) $(MACRO_LIBERTY)

# a leak price of 0.04 gives about 5% SLVT on the lane
SYNTH_FIGURES ?= leak_price 0.04

# high effort took the top from 77 ps short to 5 ps short of the clock by the estimate, in 16 s
SYNTH_EFFORT ?= high

GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null | tail -1)

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL := $(call design_files,designs/rdo_lane.json)
TOP_RTL := $(filter-out rtl/lane/%,$(call design_files,design.json)) rtl/lane/rdo_lane.sv

units = $(foreach file,$(filter $(1)/%,$(2)),$(if $(filter $(3),$(basename $(notdir $(file)))),,-keep $(basename $(notdir $(file)))))

synth_env = SYNTH_LIBERTY='$(SYNTH_LIBERTY)' SYNTH_FIGURES='$(SYNTH_FIGURES)' SYNTH_EFFORT=$(SYNTH_EFFORT)
synth_settings = $(GATESYN_VERSION) $(SYNTH_FIGURES) $(SYNTH_EFFORT) $(SYNTH_LIBERTY)

# the netlist is replaced only when its text changes, so a rerun giving the same netlist does not redo
# the layout
define synthesize
@echo "synthesis of $(1) in $(dir $@)"
@rm -rf $(dir $@)work
@$(synth_env) $(4) $(GATESYN) tools/synth.tcl $(1) $(dir $@)work $(2) $(3) > $(dir $@)synth.log 2>&1 || { tail -20 $(dir $@)synth.log; exit 1; }
@grep -h 'FLOW-040\|PROOF-001' $(dir $@)synth.log
@cmp -s $(dir $@)work/$(1).v $(dir $@)$(1).v || cp $(dir $@)work/$(1).v $(dir $@)$(1).v
@rm -rf $(dir $@)stages
@mv $(dir $@)work/stages $(dir $@)stages
@cp $(dir $@)work/*.txt $(dir $@)
@touch $@
endef

# lane
lane_synth_inputs = $(LANE_RTL) $(call sdc_files,constraints/$(LANE_LEVEL).func.sdc) tools/synth.tcl
lane_synth_words = -dont_touch u_port_gate $(call units,rtl/lane,$(LANE_RTL),rdo_lane) $(LANE_RTL)

$(LANE_B)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(lane_synth_inputs),$(synth_settings) $(lane_synth_words))

$(LANE_B)/synth/done: $(LANE_B)/synth/inputs.sha256
	$(call synthesize,rdo_lane,constraints/$(LANE_LEVEL).func.sdc,$(lane_synth_words))

$(LANE_B)/synth/rdo_lane.v: $(LANE_B)/synth/done
	@test -f $@

$(LANE_B)/synth/units.txt: $(LANE_B)/synth/rdo_lane.v scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py $< --top rdo_lane --macro fakeram_256x64 --macro fakeregfile_128x64 > $@.next || { cat $@.next; exit 1; }
	mv $@.next $@
	tail -1 $@

# top, with the lane as a black box, from rtl/. with a metal-only ECO, this is the base, and the release is
# synthesized from the ECO's sources
# the lanes are hardened at their default setting, which the top's boxes must be given
top_synth_inputs = $(TOP_RTL) $(call sdc_files,constraints/$(TOP_LEVEL).func.sdc) tools/synth.tcl
top_synth_words = -blackbox rdo_lane -box_parameter COEFFS_PER_CYCLE=2 $(call units,rtl/top,$(TOP_RTL),orford_rdo) $(TOP_RTL)

$(TOP_BASE_B)/synth/inputs.sha256: FORCE
	$(call content_stamp,$(top_synth_inputs),$(synth_settings) $(top_synth_words))

$(TOP_BASE_B)/synth/done: $(TOP_BASE_B)/synth/inputs.sha256
	$(call synthesize,orford_rdo,constraints/$(TOP_LEVEL).func.sdc,$(top_synth_words))

$(TOP_BASE_B)/synth/orford_rdo.v: $(TOP_BASE_B)/synth/done
	@test -f $@

# the metal-only ECO's RTL and bench: the patches in eco/ applied to copies of rtl/ and tb/
ECO_SRC = build/eco/src
eco_patches ?= $(sort $(wildcard eco/*.patch))
eco_originals = $(sort $(shell find rtl tb -type f))

build/eco/inputs.sha256: FORCE
	$(call content_stamp,$(eco_originals) $(eco_patches),$(shell patch --version | head -1))

$(ECO_SRC)/done: build/eco/inputs.sha256
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for file in $(eco_patches); do patch --quiet --forward -p1 -d $(ECO_SRC) < $$file || exit 1; done
	touch $@

ifneq ($(eco_patches),)
ECO_TOP_RTL = $(filter-out $(ECO_SRC)/rtl/lane/%,$(call design_files,designs/orford_rdo_eco.json)) $(ECO_SRC)/rtl/lane/rdo_lane.sv
eco_synth_inputs = $(ECO_SRC)/done $(ECO_TOP_RTL) $(call sdc_files,constraints/$(TOP_LEVEL).func.sdc) tools/synth.tcl
eco_synth_words = -blackbox rdo_lane -box_parameter COEFFS_PER_CYCLE=2 $(call units,$(ECO_SRC)/rtl/top,$(ECO_TOP_RTL),orford_rdo) $(ECO_TOP_RTL)

$(TOP_B)/synth/inputs.sha256: $(ECO_SRC)/done FORCE
	$(call content_stamp,$(eco_synth_inputs),$(synth_settings) $(eco_synth_words))

$(TOP_B)/synth/done: $(TOP_B)/synth/inputs.sha256
	$(call synthesize,orford_rdo,constraints/$(TOP_LEVEL).func.sdc,$(eco_synth_words))

$(TOP_B)/synth/orford_rdo.v: $(TOP_B)/synth/done
	@test -f $@

# the same RTL mapped to the spare cells' types alone (flow/orford_rdo/settings.tcl), for the ECO's cones
spare_types = INVx1 BUFx2 NAND2x1 NOR2x1 AOI21x1 OAI21x1 XOR2x1 XNOR2x1 DFFHQNx1
spare_synth_env = SYNTH_CELLS='$(foreach type,$(spare_types),$(type)_ASAP7_75t_L)' \
  SYNTH_TIE_HIGH='TIEHIx1_ASAP7_75t_L H' SYNTH_TIE_LOW='TIELOx1_ASAP7_75t_L L'

$(TOP_B)/spare_synth/inputs.sha256: $(ECO_SRC)/done FORCE
	$(call content_stamp,$(eco_synth_inputs),$(synth_settings) $(eco_synth_words) $(spare_synth_env))

$(TOP_B)/spare_synth/done: $(TOP_B)/spare_synth/inputs.sha256
	$(call synthesize,orford_rdo,constraints/$(TOP_LEVEL).func.sdc,$(eco_synth_words),$(spare_synth_env))

$(TOP_B)/spare_synth/orford_rdo.v: $(TOP_B)/spare_synth/done
	@test -f $@

endif

$(TOP_B)/synth/units.txt: $(TOP_B)/synth/orford_rdo.v scripts/slvt_share.py
	$(PYTHON) scripts/slvt_share.py $< --top orford_rdo --macro fakeram_256x128 --macro rdo_lane > $@.next || { cat $@.next; exit 1; }
	mv $@.next $@
	tail -1 $@

# lane equivalence, of EQ_NETLIST (the placed netlist in CI)
# eqcheck refuses inputs in its own folder and paths through links, so it runs in the real folder with
# its inputs one level below
EQ_NETLIST ?= $(LANE_B)/synth/rdo_lane.v
EQ_DIR = $(LANE_B)/eq
eq_inputs = $(EQ_NETLIST) $(LANE_RTL) tools/eqcheck/rdo_lane.yaml tools/eqcheck/drop_ports.py

$(LANE_B)/eq/inputs.sha256: FORCE
	$(call content_stamp,$(eq_inputs),$(GATESYN_VERSION) $(EQCHECK_VERSION) $(SYNTH_LIBERTY))

$(LANE_B)/eq/verdict: $(LANE_B)/eq/inputs.sha256 $(LANE_B)/synth/done
	@echo "equivalence of $(EQ_NETLIST) with the RTL"
	@rm -rf $(EQ_DIR)/in $(EQ_DIR)/verdict
	@mkdir -p $(EQ_DIR)/in
	@$(GATESYN) ref --top rdo_lane $(addprefix --lib ,$(SYNTH_LIBERTY)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(LANE_RTL) > $(EQ_DIR)/ref.log 2>&1 || { cat $(EQ_DIR)/ref.log; exit 1; }
	@$(PYTHON) tools/eqcheck/drop_ports.py $(EQ_NETLIST) $(EQ_DIR)/in/net.v rdo_lane scan_out
	@cp -r $(LANE_B)/synth/stages $(EQ_DIR)/in/stages
	@golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; then \
	  golden_x=dont_care; echo "the RTL leaves values open, so an x of the reference may take any value:"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/in/ref.findings; \
	fi; \
	sed -e "s|@LIBERTY@|$(foreach file,$(SYNTH_LIBERTY),'$(file)',)|; s|,\]|]|; s|@GOLDEN_X@|$$golden_x|" \
	  tools/eqcheck/rdo_lane.yaml > $(EQ_DIR)/job.yaml
	@cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; tail -3 eqcheck.out; echo "eqcheck exit $$status" > verdict.next; \
	  test $$status -eq 0 && mv verdict.next verdict

# placed lane netlist
$(LANE_B)/eq/place.v: $(LANE_B)/place.odb tools/eqcheck/netlist.tcl
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ $(LAYPNR) -exit -no_splash -threads 4 tools/eqcheck/netlist.tcl > $(LANE_B)/eq/netlist.log 2>&1 || { tail $(LANE_B)/eq/netlist.log; exit 1; }

.PHONY: synth-lane synth-top eco-sources eq-lane eq-lane-placed
eco-sources: $(ECO_SRC)/done
synth-lane: $(LANE_B)/synth/rdo_lane.v $(LANE_B)/synth/units.txt
synth-top: $(TOP_BASE_B)/synth/orford_rdo.v $(TOP_B)/synth/orford_rdo.v $(TOP_B)/synth/units.txt
eq-lane: $(LANE_B)/eq/verdict
eq-lane-placed: $(LANE_B)/eq/place.v
	$(MAKE) eq-lane EQ_NETLIST=$(LANE_B)/eq/place.v

# placed lane check per mode
lane_macro_liberty = $(KIT_LIB)/fakeram_256x64.lib $(KIT_LIB)/fakeregfile_128x64.lib

.PHONY: check-place-lane
check-place-lane: $(LANE_B)/place.odb tools/place_check.tcl
	@mkdir -p $(LANE_B)/check
	@for mode in func shift; do \
	  mkdir -p $(LANE_B)/check/$$mode; \
	  ODB=$(LANE_B)/place.odb SDC=constraints/$(LANE_LEVEL).$$mode.sdc PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    REPORT_DIR=$(LANE_B)/check/$$mode LIBERTY='$(SS_LIBERTY) $(lane_macro_liberty)' \
	    $(LAYPNR) -exit -no_splash -threads 4 tools/place_check.tcl > $(LANE_B)/check/$$mode/place_check.log 2>&1; \
	  status=$$?; echo "$$mode:"; grep -E '^fault|^place check|^Error' $(LANE_B)/check/$$mode/place_check.log; \
	  test $$status -eq 0 || exit 1; \
	done
