export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
# --record writes the figures of both whole runs into runs/signoff.csv
SIGNOFF_FLAGS ?=

# speed grade: none for 1.1 GHz (0.909 ns), g1250 for 1.25 GHz (0.800 ns). each grade has its own levels,
# constraints, sign-off configurations and build folder, all from one RTL
GRADE ?=
grade_periods = g1250:0.800
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE):%,$(grade_periods)),)
$(error GRADE=$(GRADE) is not a grade; the grades are $(foreach g,$(grade_periods),$(firstword $(subst :, ,$(g)))), or none for 1.1 GHz)
endif
endif
CLK_PERIOD_NS := $(if $(GRADE),$(patsubst $(GRADE):%,%,$(filter $(GRADE):%,$(grade_periods))),0.909)
grade_suffix := $(if $(GRADE),_$(GRADE))
B := build$(if $(GRADE),/$(GRADE))
LANE_LEVEL := rdo_lane$(grade_suffix)
TOP_LEVEL := orford_rdo$(grade_suffix)
LANE_B := $(B)/rdo_lane
TOP_B := $(B)/orford_rdo
# a metal-only ECO of the top stands as patches in eco/. with one, the base is laid out in its own folder
# and the ECO starts from the base's final database. with none, the top has one folder
eco_patches := $(sort $(wildcard eco/*.patch))
TOP_BASE_B := $(if $(eco_patches),$(B)/orford_rdo_base,$(TOP_B))

.DELETE_ON_ERROR:
.PHONY: all ci signoff views floorplan-lane place-lane abstract-lane floorplan-top place-top FORCE

all: synth-lane synth-top

# the stamp is rewritten only when a hash or setting changes, so an edit redoes the stage and a touch
# does not
define content_stamp
@mkdir -p $(@D)
@sha256sum $(1) > $@.next
@echo '$(2)' >> $@.next
@if cmp -s $@.next $@; then rm -f $@.next; else mv -f $@.next $@; fi
endef

# files sourced by a constraint file, beside it or by a plain path. any other form of source stops make,
# because a file missed here would not redo the stages that read it
source_beside = ^[[:space:]]*source \[file join \[file dirname \[info script\]\] \([^]]*\)\]$$
source_plain = ^[[:space:]]*source \([^[$$][^[:space:]]*\)$$
sourced_files = $(shell sed -n -e 's|$(source_beside)|$(dir $(1))\1|p' -e 's|$(source_plain)|\1|p' $(1))
unfollowed = $(shell grep '^[[:space:]]*source[[:space:]]' $(1) | grep -v -e '$(source_beside)' -e '$(source_plain)')
sdc_files = $(sort $(foreach file,$(1),$(if $(call unfollowed,$(file)),$(error $(file): cannot follow '$(call unfollowed,$(file))')) \
  $(file) $(call sdc_files,$(call sourced_files,$(file)))))

include $(sort $(wildcard tools/*.mk))

# layout stages by level
floorplan-lane: $(LANE_B)/floorplan.odb
place-lane: place-rdo_lane
abstract-lane: abstract-rdo_lane
floorplan-top: $(TOP_BASE_B)/floorplan.odb
place-top: place-orford_rdo

# hand-off views
views: handoff-lane handoff-top
	@for view in $(lane_handoff) $(top_handoff); do \
	  test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; \
	done
	@echo "views: $(words $(lane_handoff) $(top_handoff)) files in $(B)/handoff"

ci:
	.ci/run

# full sign-off and checks
# a failed sign-off or check is only noted, so the rest still run and the target fails at the end
signoff_misses = build/signoff/misses$(grade_suffix)
signoff: synth-lane synth-top views $(LANE_B)/final.spef $(TOP_B)/final.spef
	@mkdir -p build/signoff
	@rm -f $(signoff_misses)
	$(if $(GRADE),$(PYTHON) scripts/grade_designs.py $(GRADE) $(CLK_PERIOD_NS) --check || echo "designs: exit $$?" >> $(signoff_misses))
	$(SIGNOFF) run signoff/$(LANE_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "$(LANE_LEVEL): exit $$?" >> $(signoff_misses)
	$(SIGNOFF) run signoff/$(TOP_LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || echo "$(TOP_LEVEL): exit $$?" >> $(signoff_misses)
	$(SIGNOFF) run signoff/$(TOP_LEVEL).idle.toml --only power -j $(SIGNOFF_JOBS) || echo "$(TOP_LEVEL)-idle: exit $$?" >> $(signoff_misses)
	$(SIGNOFF) run signoff/$(LANE_LEVEL).idle.toml --only power -j $(SIGNOFF_JOBS) || echo "$(LANE_LEVEL)-idle: exit $$?" >> $(signoff_misses)
	$(MAKE) --no-print-directory -k checks || echo "checks: exit $$?" >> $(signoff_misses)
	@for name in $(LANE_LEVEL) $(TOP_LEVEL); do \
	  verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' build/signoff/$$name/report.json 2>/dev/null || echo "no report"); \
	  echo "$$name: SIGNOFF $$verdict"; \
	  test "$$verdict" = PASS || echo "$$name: SIGNOFF $$verdict" >> $(signoff_misses); \
	done
	@if test -s $(signoff_misses); then echo "not signed off:"; sort -u $(signoff_misses); exit 1; fi
	@echo "signed off$(if $(GRADE), at $(GRADE)): both levels pass and every check passes"

# power by class, unit, clock tree, hold cells, clock gates and threshold voltage, from the power runs of
# both levels' sign-off; SRAM figures are the limits' power.macro_mw
lane_macro_mw = --macro-mw fakeregfile_128x64=2.0 --macro-mw fakeram_256x64=2.5
POWER_TABLES_DIR ?= $(B)/power_tables

.PHONY: power-breakdown
power-breakdown:
	mkdir -p $(POWER_TABLES_DIR)
	$(PYTHON) scripts/power_breakdown.py build/signoff/$(LANE_LEVEL) $(LANE_B)/final.v $(lane_macro_mw) > $(POWER_TABLES_DIR)/$(LANE_LEVEL).txt
	$(PYTHON) scripts/power_breakdown.py build/signoff/$(TOP_LEVEL) $(TOP_B)/final.v --block build/signoff/$(LANE_LEVEL) $(LANE_B)/final.v \
	  --macro-mw fakeram_256x128=4.0 $(lane_macro_mw) > $(POWER_TABLES_DIR)/$(TOP_LEVEL).txt
	@echo "power tables in $(POWER_TABLES_DIR)"

# mutants that no bench run can catch under the interface's rules, each proved to change no record
# (formal/prove_mutant.sh), and each proof seen to fail with its interface rule dropped. the runs share
# build/formal, so they go one after another. the lane 9 and lane 25 proofs and top 108's bad case take
# minutes and stay out of CI
quick_mutant_proofs = lane99 top99 top99:whole top108 lane20 top93 top93:single top93:reach top93:feed top93:feed_single top93:feed_reach
long_mutant_proofs = lane25 lane9:fdct lane9:front0 lane9:back0 lane9:front1 lane9:back1 lane9:sum lane9:pricer lane9:hold
quick_bad_mutant_proofs = lane99:gap top99:short lane25:range lane20:offset lane9:busy lane9:hold_busy top93:gap top93:feed_gap
bad_mutant_proofs = $(quick_bad_mutant_proofs) top108:reset

.PHONY: check-mutant-proofs check-mutant-proofs-quick check-mutant-proofs-bad check-mutant-proofs-bad-quick
check-mutant-proofs-quick:
	@for proof in $(quick_mutant_proofs); do echo "proof $$proof"; formal/prove_mutant.sh $$(echo $$proof | tr : ' ') || exit 1; done

check-mutant-proofs: check-mutant-proofs-quick
	@for proof in $(long_mutant_proofs); do echo "proof $$proof"; formal/prove_mutant.sh $$(echo $$proof | tr : ' ') || exit 1; done

check-mutant-proofs-bad-quick: BAD_PROOFS = $(quick_bad_mutant_proofs)
check-mutant-proofs-bad check-mutant-proofs-bad-quick:
	@for proof in $(or $(BAD_PROOFS),$(bad_mutant_proofs)); do \
	  echo "proof $$proof, its rule dropped"; formal/prove_mutant.sh $$(echo $$proof | tr : ' '); \
	  status=$$?; test $$status -eq 2 || { echo "expected a counterexample (exit 2), got exit $$status"; exit 1; }; \
	done

checks: check-mutant-proofs
checks-bad: check-mutant-proofs-bad

# the lane's abstract against its pin table and the clear band in front of the pins; each bad case in
# tests/cases/pin_band must fail and the good one pass
.PHONY: check-pin-band check-pin-band-bad
check-pin-band: $(LANE_VIEWS)/rdo_lane.lef
	$(PYTHON) scripts/check_pin_band.py $(LANE_VIEWS)/rdo_lane.lef

check-pin-band-bad:
	@for lef in tests/cases/pin_band/*.lef; do \
	  case $$lef in */bad_*) wanted=1;; *) wanted=0;; esac; \
	  $(PYTHON) scripts/check_pin_band.py $$lef --table $${lef%.lef}.csv > /dev/null; status=$$?; \
	  test $$status -eq $$wanted || { echo "$$lef: exit $$status, expected $$wanted"; exit 1; }; \
	  echo "$$lef: exit $$status as expected"; \
	done

checks: check-pin-band
checks-bad: check-pin-band-bad

FORCE:
