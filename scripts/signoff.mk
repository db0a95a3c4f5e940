# Sign-off of both levels and the project's own checks

.PHONY: clock-check flat-timing final-targets signoff

# Sign-off runs and final databases
# The project's checks read each level's final netlist and parasitics from its sign-off run, so they
# judge the layout that the sign-off tool judged.
SIGNOFF_DIR_hcmp_lane ?= build/signoff/hcmp_lane
SIGNOFF_DIR_hcmp ?= build/signoff/hcmp
FINAL_DB_hcmp_lane ?= build/hcmp_lane/6_final.odb
FINAL_DB_hcmp ?= build/hcmp/6_final.odb
SIGNOFF_CORNERS ?= SS TT FF
CORNER_LIBS_SS = $(LIB_SLOW) $(MACRO_LIBS)
CORNER_LIBS_TT = $(LIB_TYPICAL) $(MACRO_LIBS)
CORNER_LIBS_FF = $(LIB_FAST) $(MACRO_LIBS)
export CORNER_LIBS_SS CORNER_LIBS_TT CORNER_LIBS_FF

# Netlists and parasitics of each level
# The top reads its lanes' netlist, and their parasitics once for every instance, in place of the
# lane's Liberty. The corner is filled in by the shell.
final_netlist = $(SIGNOFF_DIR_$(1))/layout/final.v
final_spef = $(SIGNOFF_DIR_$(1))/parasitics/$$corner.spef
LEVEL_INPUTS_hcmp_lane = DESIGN=hcmp_lane NETLISTS='$(call final_netlist,hcmp_lane)' \
  DESIGN_SPEF=$(call final_spef,hcmp_lane) BLOCK= BLOCK_SPEF= EXTRA_SDC=
LEVEL_INPUTS_hcmp = DESIGN=hcmp NETLISTS='$(call final_netlist,hcmp_lane) $(call final_netlist,hcmp)' \
  DESIGN_SPEF=$(call final_spef,hcmp) BLOCK=hcmp_lane BLOCK_SPEF=$(call final_spef,hcmp_lane) \
  EXTRA_SDC=scripts/flat_timing/flat.sdc

# Run one timing session with its log, showing its progress
# A session that stops before its closing count adds a failed item.
# Use: $(call sta_session,LOG,ENVIRONMENT,SCRIPT)
sta_session = env $(2) sta -no_splash -exit -threads $(THREADS) $(3) 2>&1 | tee $(1) \
  | { grep --line-buffered -E '^(== |PASS |FAIL |note: |Error|   )' || true; }; \
  grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(1) || echo "FAIL the session stopped before its end, see $(1)" | tee -a $(1)

# Add up the items of some logs, print the closing line, and fail unless every item passed
# Use: $(call tally,CHECK,START,FOLDER,LOGS)
tally = passed=$$(cat $(4) | grep -c '^PASS '); \
  failed=$$(cat $(4) | grep -c '^FAIL '); \
  echo "== $(1): done in $$(( $$(date +%s) - $(2) )) s, logs in $(3)"; \
  echo "== $(1): $$passed passed, $$failed failed"; \
  test $$failed -eq 0 -a $$passed -gt 0

# Look up a mode's constraint files in the level's sign-off configuration
# Use: $(call mode_files,LEVEL,MODE), in a recipe
mode_files = tclsh scripts/flowcheck/modes.tcl signoff/$(1).toml | awk -v mode=$(2) '$$1 == mode {$$1 = ""; print}'

# Clock insertion and skew
# The modes run side by side, each with its corners one after another. Each functional mode names
# the clock pin that feeds the domain behind the nine switches.
CLOCK_CHECK_DIR ?= $(BUILD)/checks/clock
CLOCK_CHECK_MODES ?= short:clk_tdc_a long:clk_tdc_b
CLOCK_CHECK_CLOCK ?= clk_tdc
INSERTION_MAX_PS ?= 600
SKEW_MAX_PS ?= 100

clock-check:
	@test -n "$(LEVEL_INPUTS_$(LEVEL))" || { echo "== clock-check: LEVEL must be hcmp_lane or hcmp"; exit 1; }
	@rm -rf $(CLOCK_CHECK_DIR) && mkdir -p $(CLOCK_CHECK_DIR)
	@echo "== clock-check $(LEVEL): final netlists and parasitics from $(SIGNOFF_DIR_$(LEVEL))"
	@start=$$(date +%s); \
	for entry in $(CLOCK_CHECK_MODES); do \
	  mode=$${entry%%:*}; \
	  files=$$($(call mode_files,$(LEVEL),$$mode)); \
	  for corner in $(SIGNOFF_CORNERS); do \
	    log=$(CLOCK_CHECK_DIR)/$$mode.$$corner.log; \
	    if test -z "$$files"; then \
	      echo "FAIL $$mode $$corner: signoff/$(LEVEL).toml has no mode $$mode" | tee $$log; \
	      continue; \
	    fi; \
	    $(call sta_session,$$log,CHECK='clock-check $(LEVEL)' MODE=$$mode CORNER=$$corner MODE_SDC="$$files" \
	      $(LEVEL_INPUTS_$(LEVEL)) LIBERTY_WORK=$(CLOCK_CHECK_DIR)/liberty REPORT_DIR=$(CLOCK_CHECK_DIR) \
	      CLOCK_CHECK_CLOCK=$(CLOCK_CHECK_CLOCK) CLOCK_SOURCE=$${entry#*:} INSERTION_MAX_PS=$(INSERTION_MAX_PS) \
	      SKEW_MAX_PS=$(SKEW_MAX_PS),scripts/clock_check/clock_check.tcl); \
	  done & \
	done; \
	wait; \
	$(call tally,clock-check $(LEVEL),$$start,$(CLOCK_CHECK_DIR),$(CLOCK_CHECK_DIR)/*.log)

# Flat timing of the top with its eight lanes
# The modes run side by side, each with its corners one after another, in sessions of about five
# minutes and a few GB each.
FLAT_TIMING_DIR ?= build/hcmp/checks/flat
FLAT_TIMING_MODES ?= short long shift

flat-timing:
	@rm -rf $(FLAT_TIMING_DIR) && mkdir -p $(FLAT_TIMING_DIR)
	@echo "== flat-timing: final netlists and parasitics from $(SIGNOFF_DIR_hcmp) and $(SIGNOFF_DIR_hcmp_lane)"
	@start=$$(date +%s); \
	for mode in $(FLAT_TIMING_MODES); do \
	  files=$$($(call mode_files,hcmp,$$mode)); \
	  for corner in $(SIGNOFF_CORNERS); do \
	    log=$(FLAT_TIMING_DIR)/$$mode.$$corner.log; \
	    if test -z "$$files"; then \
	      echo "FAIL $$mode $$corner: signoff/hcmp.toml has no mode $$mode" | tee $$log; \
	      continue; \
	    fi; \
	    $(call sta_session,$$log,CHECK=flat-timing MODE=$$mode CORNER=$$corner MODE_SDC="$$files" \
	      $(LEVEL_INPUTS_hcmp) LIBERTY_WORK=$(FLAT_TIMING_DIR)/liberty REPORT_DIR=$(FLAT_TIMING_DIR),scripts/flat_timing/flat_timing.tcl); \
	  done & \
	done; \
	wait; \
	$(call tally,flat-timing,$$start,$(FLAT_TIMING_DIR),$(FLAT_TIMING_DIR)/*.log)

# Implementation targets on the final database
FINAL_TARGETS_DIR ?= $(BUILD)/checks/targets

final-targets:
	@rm -rf $(FINAL_TARGETS_DIR) && mkdir -p $(FINAL_TARGETS_DIR)
	@echo "== final-targets $(LEVEL): $(FINAL_DB_$(LEVEL))"
	@start=$$(date +%s); \
	log=$(FINAL_TARGETS_DIR)/targets.log; \
	if test -f "$(FINAL_DB_$(LEVEL))"; then \
	  TARGETS_STAGE=final TARGETS_DB=$(FINAL_DB_$(LEVEL)) SCAN_REPORT=$(SCAN_REPORT) LIMITS=signoff/$(LEVEL).limits.toml \
	    LANE_DB=$(FINAL_DB_hcmp_lane) $(OPENROAD_RUN) scripts/flowcheck/targets.tcl 2>&1 | tee $$log \
	    | { grep --line-buffered -E '^(== |PASS |FAIL |note: )' || true; }; \
	  grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $$log || echo "FAIL the session stopped before its end, see $$log" | tee -a $$log; \
	else \
	  echo "FAIL $(FINAL_DB_$(LEVEL)) is missing" | tee $$log; \
	fi; \
	$(call tally,final-targets $(LEVEL),$$start,$(FINAL_TARGETS_DIR),$$log)

# Whole sign-off
# Each level is built to GDS, the lane first, and judged by the sign-off tool and the project's own
# checks. A step runs only when the steps that it needs have passed, and the summary counts a
# skipped step as failed. Steps that share no files run side by side. SIGNOFF_CLEAN=1 removes both
# levels' build folders first.
SIGNOFF_LOG_DIR ?= build/signoff-run
SIGNOFF_CLEAN ?= 0
# Six jobs: the top's sign-off run peaked at 33.7 GB of the machine's 47 GB at six, in the clean run of
# commit 526ea3d, and at eight it was killed twice by the out-of-memory killer with other runs beside it.
SIGNOFF_JOBS ?= 6
LANE_VIEW_TARGETS ?= lane-final-views
SIGNOFF_NETLISTS = TOP_NETLIST=$(call final_netlist,hcmp) LANE_NETLIST=$(call final_netlist,hcmp_lane)
SIGNOFF_SCAN_NETLISTS = TOP_SCAN_NETLIST=$(call final_netlist,hcmp) LANE_SCAN_NETLIST=$(call final_netlist,hcmp_lane)
SIGNOFF_MAKE = $(LEVEL_MAKE)

# Pass a sign-off run only on the verdict SIGNOFF PASS
# SIGNOFF OPEN exits with 0 too, and leaves the design not signed off. SIGNOFF_RECORD=1 writes the
# runs' figures into runs/signoff.csv, which the record check compares with: give it only to a run
# of new layouts, and commit the file.
# Use: $(call signoff_level,LEVEL)
SIGNOFF_RECORD ?= 0
signoff_level = signoff run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(SIGNOFF_DIR_$(1)) $(if $(filter 1,$(SIGNOFF_RECORD)),--record) && \
  { grep -q '"verdict": "PASS"' $(SIGNOFF_DIR_$(1))/report.json || { echo "== signoff: $(1) is not signed off"; false; }; }

# Run one step with its log, or record it as failed when a step that it needs has not passed
# A step first waits until every step of AFTER has ended, passed or failed: the simulations and
# checks of the final netlists read the files that the sign-off runs write.
# Use: $(call signoff_step,NAME,NEEDS,COMMAND[,AFTER])
signoff_step = steps=$(SIGNOFF_LOG_DIR)/steps.txt; \
  log=$(SIGNOFF_LOG_DIR)/$(1).log; \
  for after in $(4); do \
    until grep -qE "^$$after (passed|failed)$$" $$steps; do sleep 20; done; \
  done; \
  blocked=""; \
  for need in $(2); do grep -qx "$$need passed" $$steps || blocked="$$blocked $$need"; done; \
  if test -n "$$blocked"; then \
    echo "== signoff: $(1) skipped, since$$blocked did not pass"; \
    echo "$(1) failed" >> $$steps; \
  else \
    echo "== signoff: $(1)"; \
    begin=$$(date +%s); \
    if { $(3); } 2>&1 | tee $$log | { grep --line-buffered -E '^(== |SIGNOFF )' || true; }; then \
      echo "$(1) passed" >> $$steps; \
      echo "== signoff: $(1) passed in $$(( $$(date +%s) - begin )) s"; \
    else \
      echo "$(1) failed" >> $$steps; \
      echo "== signoff: $(1) FAILED in $$(( $$(date +%s) - begin )) s, last lines of $$log:"; \
      tail -n 15 $$log; \
    fi; \
  fi

signoff:
	@rm -rf $(SIGNOFF_LOG_DIR) && mkdir -p $(SIGNOFF_LOG_DIR) && touch $(SIGNOFF_LOG_DIR)/steps.txt
	@date +%s > $(SIGNOFF_LOG_DIR)/start
	@$(if $(filter 1,$(SIGNOFF_CLEAN)),$(foreach level,$(LEVELS),$(SIGNOFF_MAKE) LEVEL=$(level) clean &&) true)

# Sample the machine's memory in use every 30 s while this make runs
	@make_pid=$$PPID; \
	{ while kill -0 $$make_pid 2>/dev/null; do \
	    echo "$$(date +%s) $$(free -m | awk '/^Mem:/ {print $$3}')" >> $(SIGNOFF_LOG_DIR)/memory.txt; sleep 30; \
	  done; } > /dev/null 2>&1 &

# Build the lane
	@$(call signoff_step,build-hcmp_lane,,$(SIGNOFF_MAKE) LEVEL=hcmp_lane finish $(LANE_VIEW_TARGETS))

# Build and judge the top beside the lane's sign-off run and checks
# The top's sign-off run reads the lane's report, so it waits for the lane's run. The simulations of
# the final netlists (scan shift at each level and flat, reset, and the clock switch) and the timing
# checks read the netlists and parasitics that the sign-off runs write, so each waits for the runs
# whose files it reads, and then they run side by side. The flat scan shift simulation, about 45
# minutes, ends last.
	@{ $(call signoff_step,build-hcmp,build-hcmp_lane,$(SIGNOFF_MAKE) LEVEL=hcmp finish); \
	  { $(call signoff_step,final-targets-hcmp,build-hcmp,$(SIGNOFF_MAKE) LEVEL=hcmp final-targets); } & \
	  $(call signoff_step,signoff-hcmp,build-hcmp,$(call signoff_level,hcmp),signoff-hcmp_lane); \
	  { $(call signoff_step,scan-sim-flat,build-hcmp,$(SIGNOFF_MAKE) LEVEL=flat scan-sim $(SIGNOFF_SCAN_NETLISTS),signoff-hcmp_lane signoff-hcmp); } & \
	  { $(call signoff_step,flat-timing,build-hcmp,$(SIGNOFF_MAKE) flat-timing,signoff-hcmp_lane signoff-hcmp); } & \
	  { $(call signoff_step,clock-check-hcmp,build-hcmp,$(SIGNOFF_MAKE) LEVEL=hcmp clock-check,signoff-hcmp_lane signoff-hcmp); } & \
	  { $(call signoff_step,switch-sim,build-hcmp,$(SIGNOFF_MAKE) switch-sim $(SIGNOFF_NETLISTS),signoff-hcmp_lane signoff-hcmp); } & \
	  { $(call signoff_step,xcheck,build-hcmp,$(SIGNOFF_MAKE) xcheck $(SIGNOFF_NETLISTS),signoff-hcmp_lane signoff-hcmp); } & \
	  { $(call signoff_step,scan-sim-hcmp,build-hcmp,$(SIGNOFF_MAKE) LEVEL=hcmp scan-sim $(SIGNOFF_SCAN_NETLISTS),signoff-hcmp); } & \
	  wait; } & \
	{ $(call signoff_step,signoff-hcmp_lane,build-hcmp_lane,$(call signoff_level,hcmp_lane)); \
	  { $(call signoff_step,final-targets-hcmp_lane,build-hcmp_lane,$(SIGNOFF_MAKE) LEVEL=hcmp_lane final-targets); } & \
	  { $(call signoff_step,scan-sim-hcmp_lane,build-hcmp_lane,$(SIGNOFF_MAKE) LEVEL=hcmp_lane scan-sim $(SIGNOFF_SCAN_NETLISTS),signoff-hcmp_lane); } & \
	  { $(call signoff_step,clock-check-hcmp_lane,build-hcmp_lane,$(SIGNOFF_MAKE) LEVEL=hcmp_lane clock-check,signoff-hcmp_lane); } & \
	  wait; } & \
	wait

# Sum up
	@steps=$(SIGNOFF_LOG_DIR)/steps.txt; \
	total=$$(grep -c . $$steps); \
	failing=$$(sed -n 's/ failed$$//p' $$steps | paste -s -d ' '); \
	minutes=$$(( ($$(date +%s) - $$(cat $(SIGNOFF_LOG_DIR)/start)) / 60 )); \
	if test -s $(SIGNOFF_LOG_DIR)/memory.txt; then \
	  awk '$$2 > peak {peak = $$2; at = $$1} END {printf "== signoff: peak memory in use %.1f GB, %d min after the start (30 s samples in %s)\n", peak / 1024, (at - start) / 60, FILENAME}' \
	    start=$$(cat $(SIGNOFF_LOG_DIR)/start) $(SIGNOFF_LOG_DIR)/memory.txt; \
	else \
	  echo "== signoff: memory was not sampled"; \
	fi; \
	if test -z "$$failing"; then \
	  echo "== signoff: $$total of $$total steps passed in $$minutes min"; \
	else \
	  echo "== signoff: $$(grep -c ' passed$$' $$steps) of $$total steps passed in $$minutes min, failed: $$failing"; \
	  exit 1; \
	fi
