POPPY ?= poppy
OPENROAD ?= openroad
STA ?= sta
PYTHON ?= python3
CHECKS_BUILD ?= $(B)/checks
CHECK_TIMEOUT ?= 1800
KIT_DIR = $(FLOW_HOME)/platforms/asap7
BAD_CASES = tests/cases/scripts

check_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
lane_models = rtl/macros/fakeregfile_128x64.v rtl/macros/fakeram_256x64.v
top_models = rtl/macros/fakeram_256x128.v $(lane_models)

# the kit's cell models name only the R cells, so the L and SL cells get renamed copies
kit_cell_models = $(wildcard $(KIT_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
cell_copies = $(foreach vt,L SL,$(patsubst %.v,$(CHECKS_BUILD)/cells/%_$(vt).v,$(notdir $(kit_cell_models))))
cell_words = $(addprefix -v ,$(kit_cell_models) $(cell_copies))

$(CHECKS_BUILD)/cells/%_L.v: $(KIT_DIR)/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(CHECKS_BUILD)/cells/%_SL.v: $(KIT_DIR)/verilog/stdcell/%.v
	@mkdir -p $(dir $@)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

# four-state simulation: log, top, files
define four_state
@mkdir -p $(dir $(1))
@timeout $(CHECK_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps -nospecify --top $(2) $(cell_words) $(3) > $(1) 2>&1; \
  status=$$?; grep -E '^(FIGURE|unknown|chain|ERROR)|PASS|FAIL' $(1) | tail -n 100; \
  if [ $$status -ne 0 ] || ! grep -q '^FIGURE' $(1); then echo "simulation failed (exit $$status), see $(1)"; exit 1; fi
endef

# unknowns after reset
reset_x_lane_rtl = $(call check_files,designs/rdo_lane.json) $(lane_models) scripts/reset_x/reset_x_lane_tb.sv
reset_x_top_rtl = $(call check_files,design.json) $(top_models) scripts/reset_x/reset_x_top_tb.sv
RESET_X_LANE_NETLIST ?= $(LANE_B)/synth/rdo_lane.v
RESET_X_TOP_NETLIST ?= $(TOP_B)/synth/orford_rdo.v

.PHONY: check-reset-x check-reset-x-netlist check-reset-x-bad
check-reset-x: $(cell_copies)
	$(call four_state,$(CHECKS_BUILD)/reset_x/lane_rtl.log,reset_x_lane_tb,$(reset_x_lane_rtl))
	$(call four_state,$(CHECKS_BUILD)/reset_x/top_rtl.log,reset_x_top_tb,$(reset_x_top_rtl))

check-reset-x-netlist: $(cell_copies)
	$(call four_state,$(CHECKS_BUILD)/reset_x/lane_netlist.log,reset_x_lane_tb,$(RESET_X_LANE_NETLIST) $(lane_models) scripts/reset_x/reset_x_lane_tb.sv)
	$(call four_state,$(CHECKS_BUILD)/reset_x/top_netlist.log,reset_x_top_tb,$(RESET_X_TOP_NETLIST) $(RESET_X_LANE_NETLIST) $(top_models) scripts/reset_x/reset_x_top_tb.sv)

# must end with unknown cycles counted, not with a crash
check-reset-x-bad: $(cell_copies)
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) reset-x-bad-run
	grep -q '^FIGURE reset_x_unknown_cycles [1-9]' $(CHECKS_BUILD)/reset_x/bad.log

.PHONY: reset-x-bad-run
reset-x-bad-run:
	$(call four_state,$(CHECKS_BUILD)/reset_x/bad.log,reset_x_lane_tb,$(BAD_CASES)/reset_x/rdo_lane_unreset.sv scripts/reset_x/reset_x_lane_tb.sv)

# lane at one coefficient per cycle
# the sign-off bench may not override a parameter, so a defparam in a generated file sets it
lane_c1_dir = $(CHECKS_BUILD)/lane_c1
lane_c1_files = $(call check_files,designs/rdo_lane.json) $(lane_models) tb/rdo_lane_tb.sv $(lane_c1_dir)/setting.sv

$(lane_c1_dir)/setting.sv:
	@mkdir -p $(dir $@)
	printf 'module lane_setting;\n  defparam rdo_lane_tb.dut.COEFFS_PER_CYCLE = 1;\nendmodule\n' > $@

# one run: log, plusargs
define lane_c1_run
@timeout $(CHECK_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps -nospecify --top rdo_lane_tb --top lane_setting $(cell_words) \
  $(lane_c1_files) $(2) +coeffs=1 +period_ns=$(CLK_PERIOD_NS) > $(1) 2>&1; \
  status=$$?; tail -n 2 $(1); \
  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(1))" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $(1); then \
    echo "lane at one coefficient per cycle failed (exit $$status), see $(1)"; exit 1; fi
endef

.PHONY: check-lane-c1 check-lane-c1-bad lane-c1-bad-run
check-lane-c1: $(cell_copies) $(lane_c1_dir)/setting.sv
	$(call lane_c1_run,$(lane_c1_dir)/stream.log,+test=stream)
	$(call lane_c1_run,$(lane_c1_dir)/gaps.log,+test=gaps +seed=1)
	$(call lane_c1_run,$(lane_c1_dir)/reset.log,+test=reset +seed=2)
	$(call lane_c1_run,$(lane_c1_dir)/stream_v1.log,+test=stream +tables=v1)

# must stop at the wrong last record, not before it
check-lane-c1-bad: $(cell_copies) $(lane_c1_dir)/setting.sv
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lane-c1-bad-run
	grep -q '^BENCH FAIL stream: record 31: got a518383c018199' $(lane_c1_dir)/bad.log

lane-c1-bad-run:
	$(call lane_c1_run,$(lane_c1_dir)/bad.log,+test=stream +records=$(BAD_CASES)/lane_c1/lane_out_bad.hex)

# top at one coefficient per cycle, set the same way. the setting module prints the parameter, and a run
# that does not show 1 fails
top_c1_dir = $(CHECKS_BUILD)/top_c1
top_c1_files = $(call check_files,design.json) $(top_models) tb/orford_rdo_tb.sv $(top_c1_dir)/setting.sv

$(top_c1_dir)/setting.sv:
	@mkdir -p $(dir $@)
	printf 'module top_setting;\n  defparam orford_rdo_tb.dut.COEFFS_PER_CYCLE = 1;\n  initial $$display("COEFFS_PER_CYCLE %%0d", orford_rdo_tb.dut.COEFFS_PER_CYCLE);\nendmodule\n' > $@

# one run: log, plusargs
define top_c1_run
@timeout $(CHECK_TIMEOUT) $(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps -nospecify --top orford_rdo_tb --top top_setting \
  $(cell_words) $(top_c1_files) $(2) +period_ns=$(CLK_PERIOD_NS) > $(1) 2>&1; \
  status=$$?; tail -n 2 $(1); \
  if [ $$status -ne 0 ] || ! grep -q '^COEFFS_PER_CYCLE 1$$' $(1) || [ "$$(tail -n 1 $(1))" != "BENCH PASS" ] \
    || grep -q 'BENCH FAIL' $(1); then echo "top at one coefficient per cycle failed (exit $$status), see $(1)"; exit 1; fi
endef

.PHONY: check-top-c1 check-top-c1-bad top-c1-bad-run
check-top-c1: $(cell_copies) $(top_c1_dir)/setting.sv
	$(call top_c1_run,$(top_c1_dir)/setting1.log,+test=setting1)
	$(call top_c1_run,$(top_c1_dir)/counts.log,+test=counts)

# must stop at the wrong last record of the setting1 case, not before it
check-top-c1-bad: $(cell_copies) $(top_c1_dir)/setting.sv
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) top-c1-bad-run
	grep -q '^BENCH FAIL setting1: record 61 (block 9, item 11 of 12): got d9ba00030a9885d2 ' $(top_c1_dir)/bad.log

top-c1-bad-run:
	$(call top_c1_run,$(top_c1_dir)/bad.log,+test=setting1 +records=$(BAD_CASES)/top_c1/out_bad.hex)

# scan chains
SCAN_LANE_DEF ?= $(LANE_B)/place.def
SCAN_TOP_DEF ?= $(TOP_BASE_B)/place.def
SCAN_LANE_LEF ?= $(LANE_B)/views/rdo_lane.lef
SCAN_LANE_CHAINS ?= 12
SCAN_TOP_CHAINS ?= 68
scan_dir = $(CHECKS_BUILD)/scan

$(scan_dir)/rdo_lane.v: $(SCAN_LANE_DEF) scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(KIT_DIR) DEF=$< NETLIST=$@ MACRO_LEFS='$(KIT_DIR)/lef/fakeregfile_128x64.lef $(KIT_DIR)/lef/fakeram_256x64.lef' \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_splash -threads 4 scripts/def_netlist.tcl > $(scan_dir)/rdo_lane_netlist.log 2>&1 \
	  || { tail $(scan_dir)/rdo_lane_netlist.log; exit 1; }

$(scan_dir)/orford_rdo.v: $(SCAN_TOP_DEF) $(SCAN_LANE_LEF) scripts/def_netlist.tcl
	@mkdir -p $(dir $@)
	PLATFORM_DIR=$(KIT_DIR) DEF=$< NETLIST=$@ MACRO_LEFS='$(KIT_DIR)/lef/fakeram_256x128.lef $(SCAN_LANE_LEF)' \
	  timeout $(CHECK_TIMEOUT) $(OPENROAD) -exit -no_splash -threads 4 scripts/def_netlist.tcl > $(scan_dir)/orford_rdo_netlist.log 2>&1 \
	  || { tail $(scan_dir)/orford_rdo_netlist.log; exit 1; }

.PHONY: check-scan check-scan-lane check-scan-top check-scan-bad
check-scan: check-scan-lane check-scan-top

check-scan-lane: $(cell_copies) $(scan_dir)/rdo_lane.v
	$(PYTHON) scripts/scan_chains.py $(SCAN_LANE_DEF) --chains $(SCAN_LANE_CHAINS) --table $(scan_dir)/rdo_lane.chains
	$(call four_state,$(scan_dir)/rdo_lane_shift.log,scan_shift_tb,-D CHAINS=$$(wc -l < $(scan_dir)/rdo_lane.chains) \
	  +chains=$(scan_dir)/rdo_lane.chains $(scan_dir)/rdo_lane.v $(lane_models) scripts/scan_shift/scan_shift_tb.sv)

check-scan-top: $(cell_copies) $(scan_dir)/orford_rdo.v $(scan_dir)/rdo_lane.v
	$(PYTHON) scripts/scan_chains.py $(SCAN_TOP_DEF) --block rdo_lane=$(SCAN_LANE_DEF) --chains $(SCAN_TOP_CHAINS) \
	  --table $(scan_dir)/orford_rdo.chains
	$(call four_state,$(scan_dir)/orford_rdo_shift.log,scan_shift_tb,-D TOP_LEVEL -D CHAINS=$$(wc -l < $(scan_dir)/orford_rdo.chains) \
	  +chains=$(scan_dir)/orford_rdo.chains $(scan_dir)/orford_rdo.v $(scan_dir)/rdo_lane.v $(top_models) scripts/scan_shift/scan_shift_tb.sv)

# a broken chain is refused by the check itself (exit 1), not by a crash
check-scan-bad:
	$(PYTHON) scripts/scan_chains.py $(BAD_CASES)/scan_shift/broken_chain.def; test $$? -eq 1

# lane utilization
UTILIZATION_LANE_NETLIST ?= $(LANE_B)/synth/rdo_lane.v
UTILIZATION_LANE_DEF ?= $(LANE_B)/place.def
UTILIZATION_TOP_DEF ?= $(TOP_BASE_B)/place.def
UTILIZATION_LANE_LEF ?= $(LANE_B)/views/rdo_lane.lef

.PHONY: check-utilization check-utilization-bad
check-utilization:
	$(PYTHON) scripts/utilization.py --lane-netlist $(UTILIZATION_LANE_NETLIST) --lane-def $(UTILIZATION_LANE_DEF) \
	  --top-def $(UTILIZATION_TOP_DEF) --lane-lef $(UTILIZATION_LANE_LEF)

check-utilization-bad:
	$(PYTHON) scripts/utilization.py --lane-netlist $(BAD_CASES)/utilization/rdo_lane.v --lane-def $(BAD_CASES)/utilization/rdo_lane.def \
	  --top-def $(BAD_CASES)/utilization/orford_rdo.def --lane-lef $(BAD_CASES)/utilization/rdo_lane.lef; test $$? -eq 1

# spare cells: every free row point within a stated distance of a cluster (doc/plan.rst), and their table
SPARES_LANE_DEF ?= $(LANE_B)/final.def
SPARES_TOP_DEF ?= $(TOP_B)/final.def
spare_distance_rdo_lane = 24
spare_distance_orford_rdo = 30
# after a metal-only ECO, the spare flip-flops that became registers carry the registers' names
spares_renamed = $(if $(eco_patches),--renamed $(TOP_B)/reports/metal_eco.rpt)

.PHONY: check-spares check-spares-bad spare-tables
check-spares:
	$(PYTHON) scripts/spare_cells.py $(SPARES_LANE_DEF) --level $(LANE_LEVEL) --max-distance $(spare_distance_rdo_lane)
	$(PYTHON) scripts/spare_cells.py $(SPARES_TOP_DEF) --level $(TOP_LEVEL) --lef $(LANE_B)/views/rdo_lane.lef \
	  --max-distance $(spare_distance_orford_rdo) $(spares_renamed)

check-spares-bad:
	$(PYTHON) scripts/spare_cells.py $(BAD_CASES)/spares_bad/place.def --level spares_bad --max-distance $(spare_distance_rdo_lane); \
	  test $$? -eq 1

spare-tables:
	mkdir -p doc/spares
	$(PYTHON) scripts/spare_cells.py $(SPARES_LANE_DEF) --level $(LANE_LEVEL) --max-distance $(spare_distance_rdo_lane) \
	  --table doc/spares/$(LANE_LEVEL).csv --source $(SPARES_LANE_DEF)
	$(PYTHON) scripts/spare_cells.py $(SPARES_TOP_DEF) --level $(TOP_LEVEL) --lef $(LANE_B)/views/rdo_lane.lef \
	  --max-distance $(spare_distance_orford_rdo) --table doc/spares/$(TOP_LEVEL).csv --source $(SPARES_TOP_DEF) \
	  $(spares_renamed)

# IR drop per rail
IR_LANE_REPORT ?= build/signoff/$(LANE_LEVEL)/report.json
IR_TOP_REPORT ?= build/signoff/$(TOP_LEVEL)/report.json

.PHONY: check-ir-sum check-ir-sum-bad
check-ir-sum:
	$(PYTHON) scripts/ir_sum.py --lane $(IR_LANE_REPORT) --top $(IR_TOP_REPORT)

check-ir-sum-bad:
	$(PYTHON) scripts/ir_sum.py --lane $(BAD_CASES)/ir_sum/rdo_lane.json --top $(BAD_CASES)/ir_sum/orford_rdo_within.json
	$(PYTHON) scripts/ir_sum.py --lane $(BAD_CASES)/ir_sum/rdo_lane.json --top $(BAD_CASES)/ir_sum/orford_rdo_over.json; test $$? -eq 1
	$(PYTHON) scripts/ir_sum.py --lane $(BAD_CASES)/ir_sum/rdo_lane.json --top $(BAD_CASES)/ir_sum/orford_rdo_not_run.json; test $$? -eq 2

# idle power
# the lanes' share comes from the lane bench's own workload and idle windows, not from the top's runs
IDLE_WORKLOAD_REPORT ?= build/signoff/$(TOP_LEVEL)/report.json
IDLE_IDLE_REPORT ?= build/signoff/$(TOP_LEVEL)-idle/report.json
IDLE_LANE_WORKLOAD_REPORT ?= build/signoff/$(LANE_LEVEL)/report.json
IDLE_LANE_IDLE_REPORT ?= build/signoff/$(LANE_LEVEL)-idle/report.json
idle_cases = $(BAD_CASES)/idle_power

.PHONY: check-idle-power check-idle-power-bad check-idle-power-timer
check-idle-power:
	$(PYTHON) scripts/idle_power.py --workload $(IDLE_WORKLOAD_REPORT) --idle $(IDLE_IDLE_REPORT) \
	  --lane-workload $(IDLE_LANE_WORKLOAD_REPORT) --lane-idle $(IDLE_LANE_IDLE_REPORT) --lanes 4

# in lane_idle_over_report.json the top's own share passes and only the lanes take the design over the limit
check-idle-power-bad:
	$(PYTHON) scripts/idle_power.py --flat --workload $(idle_cases)/workload.json --idle $(idle_cases)/idle_within.json
	$(PYTHON) scripts/idle_power.py --workload $(idle_cases)/workload_report.json --idle $(idle_cases)/idle_report.json \
	  --lane-workload $(idle_cases)/lane_workload_report.json --lane-idle $(idle_cases)/lane_idle_within_report.json
	$(PYTHON) scripts/idle_power.py --flat --workload $(idle_cases)/workload.json --idle $(idle_cases)/idle_over.json; test $$? -eq 1
	$(PYTHON) scripts/idle_power.py --workload $(idle_cases)/workload_report.json --idle $(idle_cases)/idle_report.json \
	  --lane-workload $(idle_cases)/lane_workload_report.json --lane-idle $(idle_cases)/lane_idle_over_report.json; test $$? -eq 1
	$(PYTHON) scripts/idle_power.py --workload $(idle_cases)/workload_report.json --idle $(idle_cases)/idle_report.json \
	  --lane-workload $(idle_cases)/lane_workload_report.json --lane-idle $(idle_cases)/lane_idle_not_run.json; test $$? -eq 2
	$(PYTHON) scripts/idle_power.py --workload $(idle_cases)/workload_report.json --idle $(idle_cases)/idle_report.json \
	  --lane-workload $(idle_cases)/lane_workload_report.json --lane-idle $(idle_cases)/lane_idle_other_layout.json; test $$? -eq 2
	$(PYTHON) scripts/idle_power.py --workload $(idle_cases)/workload_report.json --idle $(idle_cases)/idle_report.json \
	  --lane-workload $(idle_cases)/lane_workload_report.json --lane-idle $(idle_cases)/lane_idle_no_clock.json; test $$? -eq 2
	$(PYTHON) scripts/idle_power.py --workload $(idle_cases)/workload_report.json --idle $(idle_cases)/idle_report.json \
	  --lane-workload $(idle_cases)/lane_workload_report.json --lane-idle $(idle_cases)/missing.json; test $$? -eq 2
	$(PYTHON) scripts/idle_power.py --workload $(idle_cases)/workload_report.json --idle $(idle_cases)/idle_report.json; test $$? -eq 2

# idle power by the timer
FINAL_TOP_NETLIST ?= $(TOP_B)/final.v
FINAL_LANE_NETLIST ?= $(LANE_B)/final.v
FINAL_TOP_SPEF ?= $(TOP_B)/final.spef
FINAL_LANE_SPEF ?= $(LANE_B)/final.spef
power_dir = $(CHECKS_BUILD)/power
lane_spefs = $(foreach lane,0 1 2 3,u_lane$(lane) $(FINAL_LANE_SPEF))
window_figure = $$(sed -n 's/^FIGURE $(1) //p' $(power_dir)/workload.log)

$(power_dir)/workload.vcd: $(cell_copies) $(FINAL_TOP_NETLIST) $(FINAL_LANE_NETLIST)
	@mkdir -p $(dir $@)
	timeout $(CHECK_TIMEOUT) $(POPPY) sim -nospecify --top orford_rdo_tb -vcd $@ $(cell_words) $(FINAL_TOP_NETLIST) $(FINAL_LANE_NETLIST) \
	  $(top_models) tb/orford_rdo_tb.sv +test=workload +period_ns=$(CLK_PERIOD_NS) > $(power_dir)/workload.log 2>&1 \
	  || { tail $(power_dir)/workload.log; rm -f $@; exit 1; }
	grep -q '^FIGURE idle_end_ns' $(power_dir)/workload.log

# the workload window runs up to the idle stretch
check-idle-power-timer: $(power_dir)/workload.vcd scripts/vcd_window.py scripts/window_power.tcl
	$(PYTHON) scripts/vcd_window.py $< $(power_dir)/busy.vcd --start-ns 0 --end-ns $(call window_figure,idle_start_ns)
	$(PYTHON) scripts/vcd_window.py $< $(power_dir)/idle.vcd --start-ns $(call window_figure,idle_start_ns) --end-ns $(call window_figure,idle_end_ns)
	for window in busy idle; do \
	  PLATFORM_DIR=$(KIT_DIR) TOP=orford_rdo NETLISTS='$(FINAL_LANE_NETLIST) $(FINAL_TOP_NETLIST)' SPEF=$(FINAL_TOP_SPEF) \
	    BLOCK_SPEFS='$(lane_spefs)' SDC=constraints/$(TOP_LEVEL).func.sdc VCD=$(power_dir)/$$window.vcd SCOPE=orford_rdo_tb/dut \
	    POWER_JSON=$(power_dir)/$$window.json timeout $(CHECK_TIMEOUT) $(STA) -exit -no_splash -threads 4 scripts/window_power.tcl \
	    > $(power_dir)/$$window.log 2>&1 || { tail $(power_dir)/$$window.log; exit 1; }; \
	done
	$(PYTHON) scripts/idle_power.py --flat --workload $(power_dir)/busy.json --idle $(power_dir)/idle.json

# flat timing
# laypnr is the timer because openroad and sta 3.1 drop the rising clock through an ICG whose enable is
# constant, which leaves every register behind the always-enabled lane clock gate unconstrained
FLAT_TIMER ?= laypnr
# the grade's lane budget set, as the lane's own constraints source it
FLAT_BUDGET ?= $(filter constraints/rdo_lane.budget_%,$(call sdc_files,constraints/$(LANE_LEVEL).func.sdc))
FLAT_SCAN_BUDGET ?= constraints/rdo_lane.scan_ports.tcl
FLAT_SDC ?= constraints/$(TOP_LEVEL).func.sdc
FLAT_SHIFT_SDC ?= constraints/$(TOP_LEVEL).shift.sdc
flat_dir = $(CHECKS_BUILD)/flat

# one run: mode, constraints, budget files, suffix of the report and log
define flat_run
@mkdir -p $(flat_dir)
@test $(words $(FLAT_BUDGET)) -eq 1 || { echo "flat timing: no single lane budget set in '$(FLAT_BUDGET)'"; exit 1; }
PLATFORM_DIR=$(KIT_DIR) TOP_NETLIST=$(FINAL_TOP_NETLIST) LANE_NETLIST=$(FINAL_LANE_NETLIST) TOP_SPEF=$(FINAL_TOP_SPEF) \
  LANE_SPEF=$(FINAL_LANE_SPEF) MODE=$(1) SDC=$(2) BUDGET='$(3)' REPORT=$(flat_dir)/ports$(4).txt \
  timeout $(CHECK_TIMEOUT) $(FLAT_TIMER) -exit -no_splash -threads 4 scripts/flat_timing.tcl > $(flat_dir)/flat_timing$(4).log 2>&1; \
  status=$$?; grep -E '^(FIGURE|worst|lane port|flat_timing|Error)' $(flat_dir)/flat_timing$(4).log; \
  test $$status -eq 0 && grep -q '^flat_timing: PASS' $(flat_dir)/flat_timing$(4).log
endef

.PHONY: check-flat-timing check-flat-timing-shift check-flat-timing-bad
# the parasitics are copies of the views' typical SPEF, refreshed here so that a new layout is never
# timed with the last one's wires
check-flat-timing: $(FINAL_TOP_SPEF) $(FINAL_LANE_SPEF)
	$(call flat_run,func,$(FLAT_SDC),$(FLAT_BUDGET),)

# the scan ends are held to their chain's budget in shift mode only, where their paths are used
check-flat-timing-shift: $(FINAL_TOP_SPEF) $(FINAL_LANE_SPEF)
	$(call flat_run,shift,$(FLAT_SHIFT_SDC),$(FLAT_BUDGET) $(FLAT_SCAN_BUDGET),_shift)

# an unclocked budget stops the run before the design is read, and a ring cut between two lanes leaves
# both sides untimed. in shift mode a top scan port without its delay leaves a lane chain untimed, a ring
# chain timed against clk crosses between the clocks, and a scan port that the top lacks, a budget for a
# chain that the lane lacks and the functional constraints each stop the run
check-flat-timing-bad:
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing FLAT_BUDGET=$(BAD_CASES)/flat_timing/budget_unclocked.tcl
	grep -q 'budget line not understood' $(flat_dir)/flat_timing.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing FLAT_SDC=$(BAD_CASES)/flat_timing/ring_cut.sdc
	grep -q '^FIGURE flat_untimed_lane_ports [1-9]' $(flat_dir)/flat_timing.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing-shift FLAT_SHIFT_SDC=$(BAD_CASES)/flat_timing/scan_unclocked.sdc
	grep -q '^FIGURE flat_shift_untimed_lane_ports [1-9]' $(flat_dir)/flat_timing_shift.log
	grep -q '^lane port without a timed setup and hold path: u_lane0/scan_in\[0\]$$' $(flat_dir)/flat_timing_shift.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing-shift FLAT_SHIFT_SDC=$(BAD_CASES)/flat_timing/ring_chain_on_clk.sdc
	grep -q '^FIGURE flat_shift_off_clock_lane_ports [1-9]' $(flat_dir)/flat_timing_shift.log
	grep -q '^lane port not timed on its budget clock ring_clk alone: u_lane1/scan_in\[11\], paths on clk, ring_clk$$' $(flat_dir)/flat_timing_shift.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing-shift FLAT_SHIFT_SDC=$(BAD_CASES)/flat_timing/scan_port_missing.sdc
	grep -q 'scan_in\[68\]} matches nothing' $(flat_dir)/flat_timing_shift.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing-shift FLAT_SCAN_BUDGET=$(BAD_CASES)/flat_timing/scan_budget_extra_chain.tcl
	grep -q 'input scan_in\[12\] names no port of rdo_lane' $(flat_dir)/flat_timing_shift.log
	! $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-flat-timing-shift FLAT_SHIFT_SDC=$(FLAT_SDC)
	grep -q 'sets scan_shift 0, not the shift mode' $(flat_dir)/flat_timing_shift.log

# the grade's design files, checked against a copy whose clock period was changed by hand
grade_designs_dir = $(B)/checks/grade_designs

.PHONY: check-grade-designs check-grade-designs-bad
check-grade-designs:
	$(PYTHON) scripts/grade_designs.py g1250 0.800 --check

check-grade-designs-bad:
	rm -rf $(grade_designs_dir) && mkdir -p $(grade_designs_dir)/designs
	cp design.json $(grade_designs_dir)/ && cp designs/*.json $(grade_designs_dir)/designs/
	sed -i 's/"period_ns": 0.8,/"period_ns": 0.9,/' $(grade_designs_dir)/designs/rdo_lane_g1250.json
	cd $(grade_designs_dir) && $(PYTHON) $(CURDIR)/scripts/grade_designs.py g1250 0.800 --check; test $$? -eq 1

# the ECO's design files, checked against a copy whose run list was changed by hand
eco_designs_dir = $(B)/checks/eco_designs

.PHONY: check-eco-designs check-eco-designs-bad
check-eco-designs:
	$(PYTHON) scripts/eco_designs.py --check

check-eco-designs-bad:
	rm -rf $(eco_designs_dir) && mkdir -p $(eco_designs_dir)/designs $(eco_designs_dir)/eco
	cp design.json $(eco_designs_dir)/ && cp designs/*.json $(eco_designs_dir)/designs/ && cp eco/design.json $(eco_designs_dir)/eco/
	sed -i 's/"+test=shift"/"+test=counts"/' $(eco_designs_dir)/designs/orford_rdo_eco.json
	cd $(eco_designs_dir) && $(PYTHON) $(CURDIR)/scripts/eco_designs.py --check; test $$? -eq 1

# the top's frozen table against the ECO's report: only the spare cells that the patch used are excepted
FROZEN_REPORT ?= $(TOP_B)/reports/metal_eco.rpt

.PHONY: check-frozen check-frozen-bad
check-frozen:
	$(PYTHON) scripts/frozen_config.py $(FROZEN_REPORT) $(TOP_BASE_B)/final.def signoff/$(TOP_LEVEL).frozen.toml --check

check-frozen-bad:
	$(PYTHON) scripts/frozen_config.py $(BAD_CASES)/frozen_bad/metal_eco.rpt $(TOP_BASE_B)/final.def $(B)/checks/frozen_bad.toml; \
	  test $$? -eq 1

.PHONY: checks checks-bad
# the metal-only ECO's checks run only while eco/ holds a patch
eco_checks = $(if $(eco_patches),check-eco-designs check-frozen)
eco_checks_bad = $(if $(eco_patches),check-eco-designs-bad check-frozen-bad)

# unit benches, where a state that the top's bench cannot reach is driven at a unit's ports
unit_simulate = $(POPPY) sim --timescale 1ns/1ps -nospecify --top ring_node_tb $(cell_words)
unit_simulate_cost_tables = $(POPPY) sim --timescale 1ns/1ps -nospecify --top cost_tables_tb $(cell_words)
unit_dir = $(CHECKS_BUILD)/unit

.PHONY: check-unit-benches check-unit-benches-bad
check-unit-benches: $(cell_copies)
	@SIMULATE='$(unit_simulate)' UNIT_BUILD=$(unit_dir) tb/unit/run_ring_node.sh rtl
	@SIMULATE='$(unit_simulate_cost_tables)' UNIT_BUILD=$(unit_dir) tb/unit/run_cost_tables.sh rtl

# top 106, lane 8 and lane 105, each applied to a copy, must fail their own bench steps, not the build
check-unit-benches-bad: $(cell_copies)
	@SIMULATE='$(unit_simulate)' UNIT_BUILD=$(unit_dir) tb/unit/run_ring_node.sh top106; test $$? -eq 2
	grep -q '^BENCH FAIL stopped_after_take: 1 table writes not performed' $(unit_dir)/ring_node_top106.log
	@SIMULATE='$(unit_simulate_cost_tables)' UNIT_BUILD=$(unit_dir) tb/unit/run_cost_tables.sh lane8; test $$? -eq 2
	grep -q '^BENCH FAIL eob_after_skip: SKIP\[0\] reads ' $(unit_dir)/cost_tables_lane8.log
	@SIMULATE='$(unit_simulate_cost_tables)' UNIT_BUILD=$(unit_dir) tb/unit/run_cost_tables.sh lane105; test $$? -eq 2
	grep -q '^BENCH FAIL unmapped: DCSIGN\[0\] reads .* at 0x144 ' $(unit_dir)/cost_tables_lane105.log

checks: check-unit-benches
checks-bad: check-unit-benches-bad
checks: check-reset-x check-reset-x-netlist check-lane-c1 check-top-c1 check-scan check-utilization check-spares check-ir-sum check-idle-power check-flat-timing check-flat-timing-shift $(eco_checks)
checks-bad: check-grade-designs-bad $(eco_checks_bad) check-reset-x-bad check-lane-c1-bad check-top-c1-bad check-scan-bad check-utilization-bad check-spares-bad check-ir-sum-bad check-idle-power-bad check-flat-timing-bad
