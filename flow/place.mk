# Floorplan, power grid and placement

STAGES += floorplan pdn place
OPENROAD_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)

# Level settings
# Every lane has a notch in its south-west corner, in which its staging memory stands. The notch is
# the staging memory trial's width, 21.06 um, and high enough that the memory (42.0 um) stands wholly
# above the top's south strip: with the memory's lower part in the strip, its columns blocked M1 to
# M4 across the strip and left M6 as the only horizontal layer (124 overflow at global route in top
# run 12). The lane is 69.12 um wide, so that eight abutted lanes and the top's strips make an
# outline of about 3 : 1 (doc/plan.rst). PLACE_GROWTH (flow/levels) stands for the cells that the
# flow adds to each level's synthesized cells. The top's own settings lie in flow/levels/hcmp.mk.
PIXELS := $(shell sed -n 's/.*localparam int PIXELS = \([0-9]*\);.*/\1/p' rtl/lib/hcmp_pkg.sv)
BANK_MACRO := fakeregfile_64x64
TAP_CELL := TAPCELL_ASAP7_75t_$(VT_MAIN_TAG)
PORT_BUFFER := BUFx4_ASAP7_75t_$(VT_MAIN_TAG)
LANE_WIDTH ?= 69.12
LANE_HEIGHT ?=
LANE_NOTCH_WIDTH ?= 21.06
LANE_NOTCH_HEIGHT ?= 43.2
LANE_UTIL ?= 0.54
PLACE_GROWTH ?= $(PLACE_GROWTH_$(LEVEL))
LANE_M5_PITCH ?= 5.4
LANE_M6_PITCH ?= 5.4
PLACE_DENSITY ?= 0.65
PLACE_REPAIR_TIMING ?= $(PLACE_REPAIR_TIMING_$(LEVEL))
MIN_LAYER := M2
# The lane routes its signals on M2 to M5 and keeps M6 for its straps, so the top can run its
# wires along the south strip over the lanes on M6, above the staging memories' M1 to M4.
MAX_LAYER_hcmp_lane := M5
MAX_LAYER_hcmp := M7
MAX_LAYER := $(MAX_LAYER_$(LEVEL))
IMAGE_RESOLUTION ?= 0.1

# Unit names that the floorplan guides
LANE_PIXEL_PATTERN ?=
LANE_TRANSPOSE_PATTERN ?= *u_drain.*
LANE_CLOCK_PATTERN ?= u_clock.*
TOP_CENTRAL_PATTERNS ?= u_clock.* u_tdc_reset.* u_rd_reset.* u_bus_reset.* u_regs.* u_cfg_sync.* u_seq.* u_coder.* u_queue.* u_stream.*

# Lane timing view at the top, once the lane has one
LANE_LIB ?= build/hcmp_lane/hcmp_lane_SS.lib
BLOCK_LIBS_hcmp := $(wildcard $(LANE_LIB))
BLOCK_LIBS := $(BLOCK_LIBS_$(LEVEL))

# Constraints by mode
# Until the flow's own constraints exist, placement times a clock-only file of its own.
PLACE_MODES := short long
place_sdc = $(firstword $(wildcard constraints/$(LEVEL)/$(1).sdc) $(BUILD)/clock_only.$(1).sdc)
PLACE_SDC_SHORT = $(call place_sdc,short)

export PIXELS BANK_MACRO TAP_CELL PORT_BUFFER LANE_WIDTH LANE_HEIGHT LANE_NOTCH_WIDTH LANE_NOTCH_HEIGHT
export PLACE_REPAIR_TIMING LANE_UTIL TOP_UTIL PLACE_GROWTH TOP_CHANNEL LANE_M5_PITCH LANE_M6_PITCH TOP_M7_PITCH PLACE_DENSITY MIN_LAYER MAX_LAYER
export IMAGE_RESOLUTION LANE_PIXEL_PATTERN LANE_TRANSPOSE_PATTERN LANE_CLOCK_PATTERN TOP_CENTRAL_PATTERNS
export BLOCK_LIBS PLACE_SDC_SHORT

FLOORPLAN_SCRIPT_hcmp_lane := lane
FLOORPLAN_SCRIPT_hcmp := top
FLOORPLAN_SCRIPT := $(FLOORPLAN_SCRIPT_$(LEVEL))
FLOORPLAN_LEVEL_SETTINGS_hcmp_lane = $(LANE_WIDTH) $(LANE_HEIGHT) $(LANE_NOTCH_WIDTH) $(LANE_NOTCH_HEIGHT) $(LANE_UTIL) \
  $(LANE_PIXEL_PATTERN) $(LANE_TRANSPOSE_PATTERN) $(LANE_CLOCK_PATTERN)
FLOORPLAN_LEVEL_SETTINGS_hcmp = $(TOP_UTIL) $(TOP_CHANNEL) $(TOP_CENTRAL_PATTERNS)
FLOORPLAN_SETTINGS = $(LEVEL) $(TOP) $(PIXELS) $(FLOORPLAN_LEVEL_SETTINGS_$(LEVEL)) $(PLACE_GROWTH) $(TAP_CELL) \
  $(shell openroad -version)
FLOORPLAN_INPUTS = $(wildcard $(BUILD)/2_scan.odb $(BUILD)/1_synth.v) flow/place.mk $(LEVEL_SETTINGS) flow/floorplan/$(FLOORPLAN_SCRIPT).tcl \
  flow/floorplan/query.tcl flow/floorplan/read_netlist.tcl flow/floorplan/read_libs.tcl $(BLOCK_LEFS)
PDN_LEVEL_SETTINGS_hcmp_lane = $(LANE_M5_PITCH) $(LANE_M6_PITCH)
PDN_LEVEL_SETTINGS_hcmp = $(TOP_M7_PITCH)
PDN_SETTINGS = $(LEVEL) $(PDN_LEVEL_SETTINGS_$(LEVEL)) $(shell openroad -version)
PDN_INPUTS = $(BUILD)/3_floorplan.odb flow/place.mk $(LEVEL_SETTINGS) flow/pdn/$(FLOORPLAN_SCRIPT).tcl flow/floorplan/query.tcl
PLACE_SETTINGS = $(LEVEL) $(PLACE_DENSITY) $(PLACE_REPAIR_TIMING) $(PORT_BUFFER) $(MAX_LAYER) $(THREADS) $(shell openroad -version)
PLACE_INPUTS = $(BUILD)/4_pdn.odb flow/place.mk $(LEVEL_SETTINGS) $(wildcard flow/place/*.tcl) flow/floorplan/query.tcl \
  $(BLOCK_LIBS) $(foreach mode,$(PLACE_MODES),$(call place_sdc,$(mode)))

.PHONY: floorplan pdn place

floorplan: $(BUILD)/3_floorplan.odb
pdn: $(BUILD)/4_pdn.odb
place: $(BUILD)/5_place.odb

$(BUILD)/stamps/3_floorplan.sha: FORCE | $(BUILD)/2_scan.odb $(BLOCK_LEFS)
	@$(call stamp,$@,$(FLOORPLAN_SETTINGS),$(FLOORPLAN_INPUTS))

$(BUILD)/3_floorplan.odb: $(BUILD)/stamps/3_floorplan.sha
	@echo "== floorplan $(LEVEL): start"
	@start=$$(date +%s); \
	$(call run_logged,$(BUILD)/logs/3_floorplan.log,$(OPENROAD_RUN) flow/floorplan/$(FLOORPLAN_SCRIPT).tcl) && \
	echo "== floorplan $(LEVEL): done in $$(( $$(date +%s) - start )) s"

$(BUILD)/stamps/4_pdn.sha: FORCE | $(BUILD)/3_floorplan.odb
	@$(call stamp,$@,$(PDN_SETTINGS),$(PDN_INPUTS))

$(BUILD)/4_pdn.odb: $(BUILD)/stamps/4_pdn.sha
	@echo "== pdn $(LEVEL): start"
	@start=$$(date +%s); \
	$(call run_logged,$(BUILD)/logs/4_pdn.log,$(OPENROAD_RUN) flow/pdn/$(FLOORPLAN_SCRIPT).tcl) && \
	echo "== pdn $(LEVEL): done in $$(( $$(date +%s) - start )) s"

# Write the clock-only constraints of a mode
$(BUILD)/clock_only.%.sdc: flow/place/clock_only.tcl
	@mkdir -p $(BUILD)
	@MODE=$* tclsh flow/place/clock_only.tcl > $@
	@echo "== place $(LEVEL): wrote $@, since constraints/$(LEVEL)/$*.sdc does not exist yet"

$(BUILD)/stamps/5_place.sha: FORCE | $(BUILD)/4_pdn.odb $(foreach mode,$(PLACE_MODES),$(call place_sdc,$(mode)))
	@$(call stamp,$@,$(PLACE_SETTINGS),$(PLACE_INPUTS))

$(BUILD)/5_place.odb: $(BUILD)/stamps/5_place.sha
	@echo "== place $(LEVEL): start"
	@start=$$(date +%s); \
	$(call run_logged,$(BUILD)/logs/5_place.log,$(OPENROAD_RUN) flow/place/place.tcl) && \
	$(foreach mode,$(PLACE_MODES),$(call run_logged,$(BUILD)/logs/5_place_$(mode).log,\
	  MODE=$(mode) MODE_SDC=$(call place_sdc,$(mode)) $(OPENROAD_RUN) flow/place/report.tcl) && ) \
	$(call run_logged,$(BUILD)/logs/5_place_image.log,QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/place/image.tcl) && \
	$(if $(BLOCK_LEFS),$(call run_logged,$(BUILD)/logs/5_place_overlap.log,$(OPENROAD_RUN) flow/place/check_overlap.tcl) &&) \
	echo "== place $(LEVEL): global route $$(grep -A12 GRT-0096 $(BUILD)/logs/5_place.log | grep '^Total' | tr -s ' ')" && \
	echo "== place $(LEVEL): done in $$(( $$(date +%s) - start )) s"
