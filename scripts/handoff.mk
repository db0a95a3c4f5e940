# Hand-off views for chip integration

.PHONY: handoff handoff-check handoff-views handoff-checks

# Final layouts
# Each level's netlists and parasitics are the ones that its sign-off run judged, and its GDS the
# flow's. Point these at a copy to build the views of a layout that has since been rebuilt.
HANDOFF_LAYOUT_hcmp_lane ?= $(SIGNOFF_DIR_hcmp_lane)/layout
HANDOFF_LAYOUT_hcmp ?= $(SIGNOFF_DIR_hcmp)/layout
HANDOFF_PARASITICS_hcmp_lane ?= $(SIGNOFF_DIR_hcmp_lane)/parasitics
HANDOFF_PARASITICS_hcmp ?= $(SIGNOFF_DIR_hcmp)/parasitics
HANDOFF_GDS_hcmp_lane ?= build/hcmp_lane/6_final.gds
HANDOFF_GDS_hcmp ?= build/hcmp/6_final.gds

# Output and sessions
# HANDOFF_JOBS sessions run side by side, each with THREADS threads. A session of the top takes 3 to
# 7 minutes and up to 4 GB.
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_LOGS = $(HANDOFF_DIR)/logs
HANDOFF_CHECK_LOGS = $(HANDOFF_LOGS)/check
HANDOFF_JOBS ?= 2
HANDOFF_CORNERS ?= SS TT FF

# Modes and the clock pins that each mode's view must time
# The lane's view holds all three modes, as the top reads it.
HANDOFF_MODES_hcmp_lane := $(shell tclsh scripts/flowcheck/modes.tcl signoff/hcmp_lane.toml | cut -d ' ' -f 1)
HANDOFF_MODES_hcmp := $(shell tclsh scripts/flowcheck/modes.tcl signoff/hcmp.toml | cut -d ' ' -f 1)
HANDOFF_CLOCKS_hcmp_lane := clk_tdc_a clk_tdc_b scan_clk
HANDOFF_CLOCKS_short := clk_tdc_a clk_rd hclk
HANDOFF_CLOCKS_long := clk_tdc_b clk_rd hclk
HANDOFF_CLOCKS_shift := scan_clk

# Routing layers that each abstract blocks
# The lane leaves M6 to the top, and the chip routes over the top on M8 and M9.
HANDOFF_BLOCKED_hcmp_lane := M1 M2 M3 M4 M5
HANDOFF_BLOCKED_hcmp := M1 M2 M3 M4 M5 M6 M7

# Files of each level
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(1)_$(mode)_$(corner).sdc))
HANDOFF_LANE_LIBS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hcmp_lane/hcmp_lane_$(corner).lib)
HANDOFF_TOP_LIBS := $(foreach mode,$(HANDOFF_MODES_hcmp),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/hcmp/hcmp_$(mode)_$(corner).lib))
HANDOFF_FILES := $(foreach level,$(LEVELS),$(addprefix $(HANDOFF_DIR)/$(level)/$(level),.gds .lef .v .pg.v) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(level)/$(level)_$(corner).spef) $(call handoff_sdc_files,$(level))) \
  $(HANDOFF_LANE_LIBS) $(HANDOFF_TOP_LIBS)
HANDOFF_CHECKS := $(foreach level,$(LEVELS),$(HANDOFF_CHECK_LOGS)/$(level)/liberty.log $(HANDOFF_CHECK_LOGS)/$(level)/lef.log \
  $(foreach mode,$(HANDOFF_MODES_$(level)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_LOGS)/$(level)/$(mode)_$(corner).load.log))) \
  $(HANDOFF_CHECK_LOGS)/hcmp_lane/lane_views.log

# Views of each level's Liberty check: file, corner, mode and the clock pins that it must time
HANDOFF_VIEWS_hcmp_lane = $(foreach corner,$(HANDOFF_CORNERS),{$(HANDOFF_DIR)/hcmp_lane/hcmp_lane_$(corner).lib $(corner) all {$(HANDOFF_CLOCKS_hcmp_lane)}})
HANDOFF_VIEWS_hcmp = $(foreach mode,$(HANDOFF_MODES_hcmp),$(foreach corner,$(HANDOFF_CORNERS), \
  {$(HANDOFF_DIR)/hcmp/hcmp_$(mode)_$(corner).lib $(corner) $(mode) {$(HANDOFF_CLOCKS_$(mode))}}))

# Netlists and parasitics of a level at a corner, as the timer reads them
# The top reads its lanes' netlist, and their parasitics once for every instance.
# Use: $(call handoff_inputs,LEVEL,CORNER)
handoff_inputs_hcmp_lane = DESIGN=hcmp_lane NETLISTS=$(HANDOFF_LAYOUT_hcmp_lane)/final.v \
  DESIGN_SPEF=$(HANDOFF_PARASITICS_hcmp_lane)/$(1).spef BLOCK= BLOCK_SPEF= EXTRA_SDC=
handoff_inputs_hcmp = DESIGN=hcmp NETLISTS='$(HANDOFF_LAYOUT_hcmp_lane)/final.v $(HANDOFF_LAYOUT_hcmp)/final.v' \
  DESIGN_SPEF=$(HANDOFF_PARASITICS_hcmp)/$(1).spef BLOCK=hcmp_lane BLOCK_SPEF=$(HANDOFF_PARASITICS_hcmp_lane)/$(1).spef \
  EXTRA_SDC=scripts/flat_timing/flat.sdc
handoff_inputs = $(call handoff_inputs_$(1),$(2))

# Parts of a file name: level from its folder, mode and corner from its last words
handoff_level = $(patsubst %/,%,$(dir $(1)))
handoff_mode = $(word 1,$(subst _, ,$(notdir $(1))))
handoff_corner = $(lastword $(subst _, ,$(1)))

# Run one session with its log, showing its progress
# A session passes only with a closing count of no failed item. One that stops before its count
# adds a failed item.
# Use: $(call handoff_run,LOG,COMMAND)
handoff_run = mkdir -p $(dir $(1)) && { $(2); } 2>&1 | tee $(1) | { grep --line-buffered -E '^(== |PASS |FAIL |note: )' || true; }; \
  grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(1) || echo "FAIL $(1): the session stopped before its end" | tee -a $(1); \
  grep -qE '^[0-9]+ passed, 0 failed$$' $(1)

# Copy one input, with a line in the copy log
# Use: $(call handoff_copy,FROM,TO)
handoff_copy = mkdir -p $(dir $(2)) $(HANDOFF_LOGS) && \
  if test -s $(1) && cp $(1) $(2).part && mv $(2).part $(2); then \
    echo "PASS $(2) from $(1)" | tee -a $(HANDOFF_LOGS)/copies.log; \
  else \
    echo "FAIL $(2): $(1) is missing or empty" | tee -a $(HANDOFF_LOGS)/copies.log; false; \
  fi

# Look up a mode's constraint files, failing when the level has no such mode
# Use: $(call handoff_mode_files,LEVEL,MODE), in a recipe
handoff_mode_files = files=$$($(call mode_files,$(1),$(2))); \
  test -n "$$files" || { echo "FAIL signoff/$(1).toml has no mode $(2)"; false; }

# Manifest of the hand-off, written or compared with the files
# Use: $(call handoff_manifest,LOG,write|compare)
handoff_manifest = $(call handoff_run,$(1),env HANDOFF_DIR=$(HANDOFF_DIR) FILES='$(HANDOFF_FILES)' CORNERS='$(HANDOFF_CORNERS)' \
  MANIFEST=$(2) tclsh scripts/handoff/manifest.tcl)

# Build every view, check them and write the manifest
handoff:
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_LOGS)
	@echo "== handoff: layouts from $(HANDOFF_LAYOUT_hcmp_lane) and $(HANDOFF_LAYOUT_hcmp), into $(HANDOFF_DIR)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-views || true; \
	echo "== handoff: views done in $$(( $$(date +%s) - start )) s, checking them"; \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-checks || true; \
	$(call handoff_manifest,$(HANDOFF_LOGS)/manifest.log,write) || true; \
	logs=$$(find $(HANDOFF_LOGS) -name '*.log' | sort); \
	$(call tally,handoff,$$start,$(HANDOFF_LOGS),$$logs)

# Check a hand-off again, as received
# Every view is read back as above, and every file must match its size and checksum in the manifest.
handoff-check:
	@rm -rf $(HANDOFF_CHECK_LOGS) && mkdir -p $(HANDOFF_CHECK_LOGS)
	@echo "== handoff-check: $(HANDOFF_DIR)"
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(HANDOFF_JOBS) handoff-checks || true; \
	$(call handoff_manifest,$(HANDOFF_CHECK_LOGS)/manifest.log,compare) || true; \
	logs=$$(find $(HANDOFF_CHECK_LOGS) -name '*.log' | sort); \
	$(call tally,handoff-check,$$start,$(HANDOFF_CHECK_LOGS),$$logs)

handoff-views: $(HANDOFF_FILES)
handoff-checks: $(HANDOFF_CHECKS)

# GDS, netlists and parasitics
$(HANDOFF_DIR)/%.gds:
	@$(call handoff_copy,$(HANDOFF_GDS_$(notdir $*)),$@)

$(HANDOFF_DIR)/%.pg.v:
	@$(call handoff_copy,$(HANDOFF_LAYOUT_$(notdir $*))/final.pg.v,$@)

$(HANDOFF_DIR)/%.v:
	@$(call handoff_copy,$(HANDOFF_LAYOUT_$(notdir $*))/final.v,$@)

$(HANDOFF_DIR)/%.spef:
	@$(call handoff_copy,$(HANDOFF_PARASITICS_$(call handoff_level,$*))/$(call handoff_corner,$*).spef,$@)

# Abstracts
# The lane's is the flow's notched abstract, written again from the final layout.
$(HANDOFF_DIR)/hcmp_lane/hcmp_lane.lef:
	@mkdir -p $(dir $@) $(HANDOFF_WORK)/lane_abstract $(HANDOFF_LOGS)/hcmp_lane && rm -f $(HANDOFF_WORK)/lane_abstract/hcmp_lane.lef
	@log=$(HANDOFF_LOGS)/hcmp_lane/abstract.log; \
	LANE_SOURCE=$(HANDOFF_LAYOUT_hcmp_lane)/final.odb LANE_LEF=$(HANDOFF_WORK)/lane_abstract/hcmp_lane.lef \
	  $(OPENROAD_RUN) flow/place/abstract.tcl 2>&1 | tee $$log | { grep --line-buffered -E '^(== |ERROR|\[ERROR|Error)' || true; }; \
	rm -f $(HANDOFF_WORK)/lane_abstract/hcmp_lane_nets.def; \
	if test -s $(HANDOFF_WORK)/lane_abstract/hcmp_lane.lef; then \
	  cp $(HANDOFF_WORK)/lane_abstract/hcmp_lane.lef $@ && echo "PASS $@ written" | tee -a $$log; \
	else \
	  echo "FAIL $@ was not written, see $$log" | tee -a $$log; false; \
	fi

$(HANDOFF_DIR)/hcmp/hcmp.lef:
	@$(call handoff_run,$(HANDOFF_LOGS)/hcmp/abstract.log,LAYOUT_DB=$(HANDOFF_LAYOUT_hcmp)/final.odb LEF_OUTPUT=$@ \
	  $(OPENROAD_RUN) scripts/handoff/abstract.tcl)

# Timing views
# The lane's view holds every mode (constraints/hcmp_lane/view.sdc) and the input slew limits of the
# lane's views for the top; the top has one for each mode.
$(HANDOFF_DIR)/hcmp_lane/hcmp_lane_%.lib:
	@$(call handoff_run,$(HANDOFF_LOGS)/hcmp_lane/view_$*.log,env CHECK=handoff-view MODE=all CORNER=$* VIEW_INPUT_SLEWS=1 \
	  MODE_SDC=$(LANE_VIEW_SDC) $(call handoff_inputs,hcmp_lane,$*) LIBERTY_WORK=$(HANDOFF_WORK)/liberty VIEW_OUTPUT=$@ \
	  sta -no_splash -exit -threads $(THREADS) scripts/handoff/view.tcl)

$(HANDOFF_DIR)/hcmp/hcmp_%.lib:
	@$(call handoff_run,$(HANDOFF_LOGS)/hcmp/view_$*.log,$(call handoff_mode_files,hcmp,$(call handoff_mode,$*)) && \
	  env CHECK=handoff-view MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) MODE_SDC="$$files" \
	  $(call handoff_inputs,hcmp,$(call handoff_corner,$*)) LIBERTY_WORK=$(HANDOFF_WORK)/liberty VIEW_OUTPUT=$@ \
	  sta -no_splash -exit -threads $(THREADS) scripts/handoff/view.tcl)

# Clock insertion of each mode and corner
$(HANDOFF_WORK)/%.insertion.tsv:
	@$(call handoff_run,$(HANDOFF_LOGS)/$*.insertion.log,$(call handoff_mode_files,$(call handoff_level,$*),$(call handoff_mode,$*)) && \
	  env CHECK=handoff-insertion MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) MODE_SDC="$$files" \
	  $(call handoff_inputs,$(call handoff_level,$*),$(call handoff_corner,$*)) LIBERTY_WORK=$(HANDOFF_WORK)/liberty \
	  LATENCY_OUTPUT=$@ sta -no_splash -exit -threads $(THREADS) scripts/handoff/insertion.tcl)

# Constraints of each mode and corner
# They are read on the final database as sign-off reads them, the top with its lanes by their views,
# and written back as the timer holds them, so that no outside script is needed to read them.
HANDOFF_BODIES := $(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES_$(level)), \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(level)/$(mode)_$(corner).body.sdc)))
.SECONDARY: $(HANDOFF_BODIES)
$(filter $(HANDOFF_WORK)/hcmp/%,$(HANDOFF_BODIES)): $(HANDOFF_LANE_LIBS)
$(HANDOFF_WORK)/%.body.sdc:
	@$(call handoff_run,$(HANDOFF_LOGS)/$*.constraints.log,$(call handoff_mode_files,$(call handoff_level,$*),$(call handoff_mode,$*)) && \
	  env DESIGN=$(call handoff_level,$*) MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) MODE_SDC="$$files" \
	  CORNER_LIBS='$(CORNER_LIBS_$(call handoff_corner,$*))' \
	  BLOCK_LIBS='$(if $(filter hcmp,$(call handoff_level,$*)),$(HANDOFF_DIR)/hcmp_lane/hcmp_lane_$(call handoff_corner,$*).lib)' \
	  LAYOUT_DB=$(HANDOFF_LAYOUT_$(call handoff_level,$*))/final.odb \
	  DESIGN_SPEF=$(HANDOFF_PARASITICS_$(call handoff_level,$*))/$(call handoff_corner,$*).spef \
	  LIBERTY_WORK=$(HANDOFF_WORK)/liberty SDC_OUTPUT=$@ $(OPENROAD_RUN) scripts/handoff/constraints.tcl)

# Add the insertion of every corner to each mode's constraints
handoff_insertion_files = $(foreach mode,$(HANDOFF_MODES_$(1)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/$(1)/$(mode)_$(corner).insertion.tsv))
$(HANDOFF_DIR)/hcmp_lane/hcmp_lane_%.sdc: $(HANDOFF_WORK)/hcmp_lane/%.body.sdc $(call handoff_insertion_files,hcmp_lane)
	@$(call handoff_run,$(HANDOFF_LOGS)/hcmp_lane/sdc_$*.log,$(call handoff_mode_files,hcmp_lane,$(call handoff_mode,$*)) && \
	  env DESIGN=hcmp_lane MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) MODE_SDC="$$files" SDC_BODY=$< \
	  CORNERS='$(HANDOFF_CORNERS)' SDC_OUTPUT=$@ \
	  LATENCY_FILES='$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/hcmp_lane/$(call handoff_mode,$*)_$(corner).insertion.tsv)' \
	  tclsh scripts/handoff/sdc.tcl)

$(HANDOFF_DIR)/hcmp/hcmp_%.sdc: $(HANDOFF_WORK)/hcmp/%.body.sdc $(call handoff_insertion_files,hcmp)
	@$(call handoff_run,$(HANDOFF_LOGS)/hcmp/sdc_$*.log,$(call handoff_mode_files,hcmp,$(call handoff_mode,$*)) && \
	  env DESIGN=hcmp MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) MODE_SDC="$$files" SDC_BODY=$< \
	  CORNERS='$(HANDOFF_CORNERS)' SDC_OUTPUT=$@ \
	  LATENCY_FILES='$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/hcmp/$(call handoff_mode,$*)_$(corner).insertion.tsv)' \
	  tclsh scripts/handoff/sdc.tcl)

# Read each view back
# The checks never stop make, so that every log is counted at the end.
$(HANDOFF_CHECK_LOGS)/%/liberty.log:
	-@$(call handoff_run,$@,env DESIGN=$* NETLIST=$(HANDOFF_DIR)/$*/$*.v CORNERS='$(HANDOFF_CORNERS)' \
	  VIEWS='$(HANDOFF_VIEWS_$*)' sta -no_splash -exit scripts/handoff/check_liberty.tcl)

# The lane's views get the read-back of the lane's views for the top as well: arcs of every port
# group against each clock pin, a slew limit on every data input, clock-to-output falling from SS to FF.
$(HANDOFF_CHECK_LOGS)/hcmp_lane/lane_views.log:
	-@$(call handoff_run,$@,env VIEW_CORNERS='$(HANDOFF_CORNERS)' VIEW_PATTERN=$(HANDOFF_DIR)/hcmp_lane/hcmp_lane_%s.lib \
	  sta -no_splash -exit flow/views/check.tcl)

$(HANDOFF_CHECK_LOGS)/%/lef.log:
	-@$(call handoff_run,$@,env DESIGN=$* LEF=$(HANDOFF_DIR)/$*/$*.lef TECH_LEF=$(TECH_LEF) NETLIST=$(HANDOFF_DIR)/$*/$*.v \
	  DEF=$(HANDOFF_LAYOUT_$*)/final.def BLOCKED_LAYERS='$(HANDOFF_BLOCKED_$*)' $(OPENROAD_RUN) scripts/handoff/check_lef.tcl)

# Load the netlist, parasitics and constraints of each mode and corner in one timer
# The top reads its lanes by their hand-off views.
$(HANDOFF_CHECK_LOGS)/%.load.log:
	-@$(call handoff_run,$@,env DESIGN=$(call handoff_level,$*) MODE=$(call handoff_mode,$*) CORNER=$(call handoff_corner,$*) \
	  CORNER_LIBS='$(CORNER_LIBS_$(call handoff_corner,$*))' \
	  BLOCK_LIBS='$(if $(filter hcmp,$(call handoff_level,$*)),$(HANDOFF_DIR)/hcmp_lane/hcmp_lane_$(call handoff_corner,$*).lib)' \
	  NETLIST=$(HANDOFF_DIR)/$(call handoff_level,$*)/$(call handoff_level,$*).v \
	  SPEF=$(HANDOFF_DIR)/$(call handoff_level,$*)/$(call handoff_level,$*)_$(call handoff_corner,$*).spef \
	  SDC=$(HANDOFF_DIR)/$(call handoff_level,$*)/$(call handoff_level,$*)_$(notdir $*).sdc \
	  LIBERTY_WORK=$(HANDOFF_WORK)/liberty sta -no_splash -exit -threads $(THREADS) scripts/handoff/check_load.tcl)
