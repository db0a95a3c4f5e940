# Simulation checks

.PHONY: switch-sim switch-sim-timed switch-sim-timed-negative switch-dcd scan-sim xcheck

# Current best netlists and scan reports
TOP_NETLIST ?= build/hcmp/1_synth.v
LANE_NETLIST ?= build/hcmp_lane/2_scan.v
TOP_SCAN_NETLIST ?= build/hcmp/2_scan.v
LANE_SCAN_NETLIST ?= build/hcmp_lane/2_scan.v
TOP_SCAN_REPORTS ?= build/hcmp/reports
LANE_SCAN_REPORTS ?= build/hcmp_lane/reports

# Kit cell models and the project's memory models
CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
MEMORY_MODELS := $(wildcard rtl/macros/*.sv)
TOP_RTL_FILES := $(shell tclsh flow/common/rtl_files.tcl hcmp files)

IVERILOG := iverilog -g2012
VVP := stdbuf -oL vvp -n

# Give every cell the name of its RVT model
# The kit models only the RVT flavour for simulation, and the flavours share their function.
rvt_names = sed -E 's/^(\s*[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /' $(1) > $(2)

# Stop with a failing count when an input is missing
# Use: $(call need_file,CHECK,FILE,HINT)
need_file = test -f $(2) || { echo "== $(1): $(2) is missing, $(3)"; echo "0 passed, 1 failed"; exit 1; }

# Stop with a failing count when a tool fails before any check has run
# Use: $(call cannot_run,CHECK,LOG)
cannot_run = { tail -n 20 $(2); echo "== $(1): could not run, see $(2)"; echo "0 passed, 1 failed"; exit 1; }

# Add up the closing lines of the simulations, and fail unless every check passed
# Use: $(call verdict,CHECK,START_FILE,LOGS)
verdict = passed=0; failed=0; \
  for log in $(3); do \
    line=$$(grep -E '^[0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
    echo "== $(1): $$log: $$line"; \
    if [[ $$line =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$$ ]]; then \
      passed=$$((passed + BASH_REMATCH[1])); \
      failed=$$((failed + BASH_REMATCH[2])); \
    else \
      failed=$$((failed + 1)); \
    fi; \
  done; \
  echo "== $(1): done in $$(( $$(date +%s) - $$(cat $(2)) )) s"; \
  echo "$$passed passed, $$failed failed"; \
  test $$failed -eq 0 -a $$passed -gt 0

# Clock switch simulation of the whole block
# Every multiplexer output is held to 500 ps less the duty-cycle distortion budget of the interface
# specification (section Clock switch).
SWITCH_DIR ?= build/hcmp/checks/switch
SWITCH_DCD_BUDGET_PS ?= 40

switch-sim:
	@$(call need_file,switch-sim,$(TOP_NETLIST),run make synth LEVEL=hcmp first)
	@$(call need_file,switch-sim,$(LANE_NETLIST),run make scan LEVEL=hcmp_lane first)
	@mkdir -p $(SWITCH_DIR) && date +%s > $(SWITCH_DIR)/start
	@echo "== switch-sim: $(TOP_NETLIST) with eight lanes of $(LANE_NETLIST)"
	@$(call rvt_names,$(TOP_NETLIST),$(SWITCH_DIR)/hcmp.v)
	@$(call rvt_names,$(LANE_NETLIST),$(SWITCH_DIR)/hcmp_lane.v)
	@$(call run_logged,$(SWITCH_DIR)/compile.log,$(IVERILOG) -DNETLIST -Itb -s switch_tb -o $(SWITCH_DIR)/switch.vvp \
	  rtl/lib/hcmp_pkg.sv $(SWITCH_DIR)/hcmp.v $(SWITCH_DIR)/hcmp_lane.v $(MEMORY_MODELS) $(CELL_MODELS) \
	  scripts/switch_sim/switch_monitor.sv scripts/switch_sim/switch_tb.sv) || $(call cannot_run,switch-sim,$(SWITCH_DIR)/compile.log)
	@$(call run_logged,$(SWITCH_DIR)/sim.log,$(VVP) $(SWITCH_DIR)/switch.vvp +dcd_budget_ps=$(SWITCH_DCD_BUDGET_PS))
	@$(call verdict,switch-sim,$(SWITCH_DIR)/start,$(SWITCH_DIR)/sim.log)

# Timed clock switch simulation of the whole block
# Each corner is a run of its own, and each takes hours, so they stay outside CI. Each triple of
# the SDF gives its larger value at SS and its smaller at FF.
SWITCH_TIMED_DIR ?= build/hcmp/checks/switch_timed
SWITCH_TIMED_CORNERS ?= SS FF
SWITCH_TIMED_THREADS ?= 2
SWITCH_TIMED_PICK_SS ?= max
SWITCH_TIMED_PICK_TT ?= max
SWITCH_TIMED_PICK_FF ?= min
SWITCH_TIMED_PLUSARGS ?= +stops
SWITCH_TIMED_CASES ?= interlock late mixed narrow
switch_timed = env SWITCH_TIMED_DIR=$(SWITCH_TIMED_DIR) SWITCH_TIMED_CORNERS='$(SWITCH_TIMED_CORNERS)' \
  SWITCH_TIMED_THREADS=$(SWITCH_TIMED_THREADS) \
  SWITCH_TIMED_PICK_SS=$(SWITCH_TIMED_PICK_SS) SWITCH_TIMED_PICK_TT=$(SWITCH_TIMED_PICK_TT) \
  SWITCH_TIMED_PICK_FF=$(SWITCH_TIMED_PICK_FF) SWITCH_TIMED_PLUSARGS='$(SWITCH_TIMED_PLUSARGS)' \
  SWITCH_TIMED_CASES='$(SWITCH_TIMED_CASES)' SWITCH_DCD_BUDGET_PS=$(SWITCH_DCD_BUDGET_PS) \
  SIGNOFF_DIR_hcmp_lane=$(SIGNOFF_DIR_hcmp_lane) SIGNOFF_DIR_hcmp=$(SIGNOFF_DIR_hcmp) \
  KIT_CELL_FILES='$(CELL_MODELS)' MEMORY_MODELS='$(MEMORY_MODELS)' IVERILOG='$(IVERILOG)' VVP='$(VVP)' \
  bash scripts/switch_sim/timed.sh $(1)

switch-sim-timed:
	@$(call switch_timed,positive)

switch-sim-timed-negative:
	@$(call switch_timed,negative)

# Duty-cycle distortion of the paths from the clock pins to the nine multiplexer outputs
# One timing session per corner, side by side, takes the delays that the timed simulation takes.
SWITCH_DCD_DIR ?= build/hcmp/checks/switch_dcd
SWITCH_DCD_CORNERS ?= SS FF

switch-dcd:
	@rm -rf $(SWITCH_DCD_DIR) && mkdir -p $(SWITCH_DCD_DIR)
	@echo "== switch-dcd: final netlists and parasitics from $(SIGNOFF_DIR_hcmp) and $(SIGNOFF_DIR_hcmp_lane)"
	@start=$$(date +%s); \
	for corner in $(SWITCH_DCD_CORNERS); do \
	  log=$(SWITCH_DCD_DIR)/$$corner.log; \
	  echo "== switch-dcd: $$corner session started, log in $$log"; \
	  { env CHECK=switch-dcd MODE=dcd CORNER=$$corner $(LEVEL_INPUTS_hcmp) LIBERTY_WORK=$(SWITCH_DCD_DIR)/liberty \
	      SWITCH_TIMED_PICK_SS=$(SWITCH_TIMED_PICK_SS) SWITCH_TIMED_PICK_TT=$(SWITCH_TIMED_PICK_TT) \
	      SWITCH_TIMED_PICK_FF=$(SWITCH_TIMED_PICK_FF) SWITCH_DCD_BUDGET_PS=$(SWITCH_DCD_BUDGET_PS) \
	      sta -no_splash -exit -threads $(SWITCH_TIMED_THREADS) scripts/switch_sim/dcd_table.tcl > $$log 2>&1; \
	    grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$log || echo "FAIL the session stopped before its end, see $$log" >> $$log; } & \
	done; \
	wait; \
	for corner in $(SWITCH_DCD_CORNERS); do \
	  grep -E '^(== |PASS |FAIL |   )' $(SWITCH_DCD_DIR)/$$corner.log; \
	done; \
	$(call tally,switch-dcd,$$start,$(SWITCH_DCD_DIR),$(SWITCH_DCD_DIR)/*.log)

# Scan shift simulation of a level, or of the top with its eight lanes (LEVEL=flat)
SCAN_DIR = $(BUILD)/checks/scan
SCAN_PARTS_hcmp_lane := hcmp_lane
SCAN_PARTS_hcmp := hcmp
SCAN_PARTS_flat := hcmp hcmp_lane
SCAN_PARTS = $(SCAN_PARTS_$(LEVEL))
SCAN_NETLIST_hcmp := $(TOP_SCAN_NETLIST)
SCAN_NETLIST_hcmp_lane := $(LANE_SCAN_NETLIST)
SCAN_DEFINES = $(if $(filter hcmp,$(SCAN_PARTS)),-DSCAN_TOP)
SCAN_STUB = $(if $(filter hcmp_lane,$(SCAN_PARTS)),,$(if $(SCAN_PARTS),$(SCAN_DIR)/lane_stub.sv))

scan-sim:
	@test -n "$(SCAN_PARTS)" || { echo "== scan-sim: LEVEL must be hcmp_lane, hcmp or flat"; echo "0 passed, 1 failed"; exit 1; }
	@$(foreach part,$(SCAN_PARTS),$(call need_file,scan-sim,$(SCAN_NETLIST_$(part)),run make scan LEVEL=$(part) first) &&) true
	@mkdir -p $(SCAN_DIR) && date +%s > $(SCAN_DIR)/start
	@echo "== scan-sim $(LEVEL): $(foreach part,$(SCAN_PARTS),$(SCAN_NETLIST_$(part)))"
	@tclsh scripts/scan_sim/chains.tcl $(LEVEL) $(LANE_SCAN_REPORTS) $(TOP_SCAN_REPORTS) $(SCAN_DIR)/chains.svh \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@$(foreach stub,$(SCAN_STUB),tclsh scripts/scan_sim/lane_stub.tcl rtl/lane/hcmp_lane.sv $(stub) &&) true \
	  || { echo "0 passed, 1 failed"; exit 1; }
	@$(foreach part,$(SCAN_PARTS),$(call rvt_names,$(SCAN_NETLIST_$(part)),$(SCAN_DIR)/$(part).v) &&) true
	@$(call run_logged,$(SCAN_DIR)/compile.log,$(IVERILOG) $(SCAN_DEFINES) -I $(SCAN_DIR) -s scan_tb -o $(SCAN_DIR)/scan.vvp \
	  rtl/lib/hcmp_pkg.sv $(foreach part,$(SCAN_PARTS),$(SCAN_DIR)/$(part).v) $(SCAN_STUB) $(MEMORY_MODELS) \
	  $(CELL_MODELS) scripts/scan_sim/scan_chain_check.sv scripts/scan_sim/scan_tb.sv) \
	  || $(call cannot_run,scan-sim,$(SCAN_DIR)/compile.log)
	@$(call run_logged,$(SCAN_DIR)/sim.log,$(VVP) $(SCAN_DIR)/scan.vvp)
	@$(call verdict,scan-sim,$(SCAN_DIR)/start,$(SCAN_DIR)/sim.log)

# Four-state reset simulation of the RTL and of the netlists
XCHECK_DIR := build/hcmp/checks/xcheck

xcheck:
	@$(call need_file,xcheck,$(TOP_NETLIST),run make synth LEVEL=hcmp first)
	@$(call need_file,xcheck,$(LANE_NETLIST),run make scan LEVEL=hcmp_lane first)
	@mkdir -p $(XCHECK_DIR) && date +%s > $(XCHECK_DIR)/start
	@echo "== xcheck: RTL"
	@$(call run_logged,$(XCHECK_DIR)/rtl_compile.log,$(IVERILOG) -Itb -s xcheck_tb -o $(XCHECK_DIR)/rtl.vvp \
	  $(TOP_RTL_FILES) $(MEMORY_MODELS) $(CELL_MODELS) scripts/xcheck/xcheck_tb.sv) \
	  || $(call cannot_run,xcheck,$(XCHECK_DIR)/rtl_compile.log)
	@$(call run_logged,$(XCHECK_DIR)/rtl.log,$(VVP) $(XCHECK_DIR)/rtl.vvp)
	@echo "== xcheck: $(TOP_NETLIST) with eight lanes of $(LANE_NETLIST)"
	@$(call rvt_names,$(TOP_NETLIST),$(XCHECK_DIR)/hcmp.v)
	@$(call rvt_names,$(LANE_NETLIST),$(XCHECK_DIR)/hcmp_lane.v)
	@$(call run_logged,$(XCHECK_DIR)/netlist_compile.log,$(IVERILOG) -Itb -s xcheck_tb -o $(XCHECK_DIR)/netlist.vvp \
	  rtl/lib/hcmp_pkg.sv $(XCHECK_DIR)/hcmp.v $(XCHECK_DIR)/hcmp_lane.v $(MEMORY_MODELS) $(CELL_MODELS) \
	  scripts/xcheck/xcheck_tb.sv) || $(call cannot_run,xcheck,$(XCHECK_DIR)/netlist_compile.log)
	@$(call run_logged,$(XCHECK_DIR)/netlist.log,$(VVP) $(XCHECK_DIR)/netlist.vvp)
	@$(call verdict,xcheck,$(XCHECK_DIR)/start,$(XCHECK_DIR)/rtl.log $(XCHECK_DIR)/netlist.log)

# Reset-domain crossings of the top's RTL
# Every flop that can see a reset's assertion between its clock edges must be cleared by that reset
# itself, or be the first flop of a synchronizer.
RDC_DIR ?= build/hcmp/checks/rdc
RDC_RESETS := tdc_rst_n rd_rst_n hresetn
RDC_SYNCHRONIZERS := '*u_sync.stage?0?_reg' '*.first_reg'

.PHONY: rdc
rdc:
	@mkdir -p $(RDC_DIR)
	@echo "== rdc: generic netlist of hcmp with its lanes as blocks"
	@RDC_TOP=hcmp RDC_OUT=$(RDC_DIR)/hcmp.json RDC_FILES="$(TOP_RTL_FILES)" RDC_BLACKBOXES=hcmp_lane \
	  RDC_TIE_LOW="scan_mode scan_en" yosys -q -l $(RDC_DIR)/yosys.log -c scripts/rdc/rdc.tcl > /dev/null \
	  || $(call cannot_run,rdc,$(RDC_DIR)/yosys.log)
	@python3 scripts/rdc/rdc_check.py $(RDC_DIR)/hcmp.json --top hcmp --resets $(RDC_RESETS) \
	  --synchronizers $(RDC_SYNCHRONIZERS) --blocks hcmp_lane $(MACROS) --block-reset tdc_rst_n

# Long runs of the top-level testbench
# The bench of the sign-off runs is held to short runs, so the statistical test of the random bits
# runs here, on the same bench built with Verilator and the kit cells' functions.
LONG_BENCH_DIR ?= build/hcmp/checks/long_bench
LONG_BENCH_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/hcmp.json'))['bench']['files']))")
LONG_BENCH_LINES ?= 24

.PHONY: unbiased
unbiased:
	@mkdir -p $(LONG_BENCH_DIR) && date +%s > $(LONG_BENCH_DIR)/start
	@echo "== unbiased: building the bench"
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -O3 -j $(THREADS) --top-module hcmp_tb --Mdir $(LONG_BENCH_DIR)/obj \
	  -o bench -Itb tb/cells.sv $(MEMORY_MODELS) $(TOP_RTL_FILES) $(LONG_BENCH_FILES) \
	  > $(LONG_BENCH_DIR)/build.log 2>&1 || $(call cannot_run,unbiased,$(LONG_BENCH_DIR)/build.log)
	@echo "== unbiased: $(LONG_BENCH_LINES) lines"
	@$(LONG_BENCH_DIR)/obj/bench +test=unbiased +lines=$(LONG_BENCH_LINES) +watchdog_us=2000 +period_ns=1 \
	  > $(LONG_BENCH_DIR)/run.log 2>&1; grep -E 'FIGURE|worst|FAIL' $(LONG_BENCH_DIR)/run.log; \
	  echo "== unbiased: done in $$(( $$(date +%s) - $$(cat $(LONG_BENCH_DIR)/start) )) s"; \
	  if grep -q '^BENCH PASS$$' $(LONG_BENCH_DIR)/run.log && ! grep -q 'BENCH FAIL' $(LONG_BENCH_DIR)/run.log; \
	  then echo "1 passed, 0 failed"; \
	  else echo "0 passed, 1 failed"; exit 1; fi
