# Clock trees, routing and the final stage

STAGES += cts route eco finish

# Clock tree settings
# The first flavour's buffers were about 30 ps slower over the lane's six levels, so the tree takes
# SLVT buffers. Clock wires run on M4 and above.
CLOCK_MIN_LAYER := M4
CTS_ROOT_BUFFER ?= BUFx12_ASAP7_75t_SL
CTS_BUFFERS ?= BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
CTS_CLUSTER_SIZE ?= 16
CTS_CLUSTER_DIAMETER ?= 20
MEMORY_CLOCK_PINS := wclk rclk clk

# Level settings
# Each level's own settings lie in flow/levels/LEVEL.mk, which only that level's stages hash, so that
# tuning the top leaves the lane's results standing. A level's variable is the setting's name with
# the level's name appended.
TRUNK_BUFFER ?= $(TRUNK_BUFFER_$(LEVEL))
TRUNK_Y ?= $(TRUNK_Y_$(LEVEL))
DELAY_BUFFER ?= $(DELAY_BUFFER_$(LEVEL))
MATCH_TOLERANCE ?= $(MATCH_TOLERANCE_$(LEVEL))
MATCH_OFFSET ?= $(MATCH_OFFSET_$(LEVEL))
GATE_FLOPS ?= $(GATE_FLOPS_$(LEVEL))
SETUP_MARGIN ?= $(SETUP_MARGIN_$(LEVEL))
HOLD_MARGIN ?= $(HOLD_MARGIN_$(LEVEL))
HOLD_BUFFER_PERCENT ?= $(HOLD_BUFFER_PERCENT_$(LEVEL))
HOLD_MODES := $(HOLD_MODES_$(LEVEL))
MAIN_CORNERS := $(MAIN_CORNERS_$(LEVEL))
HOLD_CORNERS := $(HOLD_CORNERS_$(LEVEL))
ROUTE_LAYER_ADJUSTMENT ?= $(ROUTE_LAYER_ADJUSTMENT_$(LEVEL))
GROUTE_ALLOW_CONGESTION ?= $(GROUTE_ALLOW_CONGESTION_$(LEVEL))
GROUTE_REPAIR ?= $(GROUTE_REPAIR_$(LEVEL))
GROUTE_HOLD_MODES := $(GROUTE_HOLD_MODES_$(LEVEL))
DRT_END_ITERATION ?= $(DRT_END_ITERATION_$(LEVEL))
# Scripts that a level runs as sessions of their own at the end of its tree and global route stages
CTS_AFTER := $(CTS_AFTER_$(LEVEL))
GROUTE_AFTER := $(GROUTE_AFTER_$(LEVEL))

# Filling and streaming
# The filler placer needs fillers of every flavour's implant. Decaps are left out, because added
# after routing they can break the spacing to the wires.
FILL_CELLS := $(foreach vt,$(VT_LIST),FILLERxp5_ASAP7_75t_$(call vt_tag,$(vt)) FILLER_ASAP7_75t_$(call vt_tag,$(vt)))
GDS_LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
# The memories' abstracts have no layout. They stay empty cells in the GDS.
GDS_ALLOW_EMPTY := fakeregfile_64x64|fakeram_256x64

# Liberty of the flow
# A clock gate whose SE is held high passes no rising edge in OpenSTA, which leaves its flops
# untimed in the shift mode. The flow reads copies of the sequential views without that condition.
flow_lib = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(BUILD)/liberty/$(notdir $(lib)),$(lib)))
FLOW_LIB_SLOW = $(call flow_lib,$(LIB_SLOW))
FLOW_LIB_FAST = $(call flow_lib,$(LIB_FAST))
FLOW_LIBS = $(filter $(BUILD)/liberty/%,$(FLOW_LIB_SLOW) $(FLOW_LIB_FAST))

$(BUILD)/liberty/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@perl -0pe 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$$1/g' $< > $@
	@echo "== liberty: wrote $@ without the clock gates' held-open condition"

# Lane views at the top, from the routed lane
LANE_VIEW_DIR ?= build/hcmp_lane
BLOCK_LIBS_SLOW_hcmp := $(LANE_VIEW_DIR)/hcmp_lane_SS.lib
BLOCK_LIBS_FAST_hcmp := $(LANE_VIEW_DIR)/hcmp_lane_FF.lib
BLOCK_GDS_hcmp := $(LANE_VIEW_DIR)/6_final.gds
BLOCK_GDS := $(BLOCK_GDS_$(LEVEL))
LANE_LATENCY_FILE_hcmp := $(LANE_VIEW_DIR)/hcmp_lane_SS.latency
LANE_LATENCY_FILE := $(LANE_LATENCY_FILE_$(LEVEL))
BLOCK_LIBS_SLOW := $(BLOCK_LIBS_SLOW_$(LEVEL))
BLOCK_LIBS_FAST := $(BLOCK_LIBS_FAST_$(LEVEL))

export TRUNK_BUFFER TRUNK_Y DELAY_BUFFER MATCH_TOLERANCE MATCH_OFFSET GATE_FLOPS CLOCK_MIN_LAYER CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER MEMORY_CLOCK_PINS
export SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT ROUTE_LAYER_ADJUSTMENT GROUTE_ALLOW_CONGESTION GROUTE_REPAIR DRT_END_ITERATION FILL_CELLS
export GDS_ALLOW_EMPTY FLOW_LIB_SLOW FLOW_LIB_FAST BLOCK_LIBS_SLOW BLOCK_LIBS_FAST LANE_LATENCY_FILE

CTS_SCRIPT_hcmp_lane := cts
CTS_SCRIPT_hcmp := top
CTS_SCRIPT := $(CTS_SCRIPT_$(LEVEL))
CTS_LEVEL_SETTINGS_hcmp = $(TRUNK_BUFFER) $(TRUNK_Y) $(DELAY_BUFFER) $(MATCH_TOLERANCE) $(MATCH_OFFSET) $(GATE_FLOPS) $(MAIN_CORNERS) $(HOLD_CORNERS)
CTS_SETTINGS = $(LEVEL) $(CTS_LEVEL_SETTINGS_$(LEVEL)) $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER) $(SETUP_MARGIN) \
  $(HOLD_MARGIN) $(HOLD_BUFFER_PERCENT) $(HOLD_MODES) $(THREADS) $(shell openroad -version)
CTS_INPUTS = $(BUILD)/5_place.odb flow/route.mk $(LEVEL_SETTINGS) flow/cts/$(CTS_SCRIPT).tcl flow/cts/start.tcl flow/cts/tree.tcl flow/cts/corners.tcl \
  flow/cts/hold.tcl flow/route/session.tcl flow/floorplan/query.tcl $(CTS_AFTER) $(FLOW_LIBS) \
  $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) $(LANE_LATENCY_FILE) $(wildcard constraints/$(LEVEL)/*.sdc)
GROUTE_SETTINGS = $(LEVEL) $(ROUTE_LAYER_ADJUSTMENT) $(GROUTE_ALLOW_CONGESTION) $(GROUTE_REPAIR) $(GROUTE_HOLD_MODES) $(SETUP_MARGIN) $(HOLD_MARGIN) $(HOLD_MODES) $(THREADS) $(shell openroad -version)
GROUTE_INPUTS = $(BUILD)/6_1_cts.odb flow/route.mk $(LEVEL_SETTINGS) flow/route/groute.tcl flow/route/session.tcl flow/cts/hold.tcl flow/cts/corners.tcl \
  $(GROUTE_AFTER)
DROUTE_SETTINGS = $(LEVEL) $(DRT_END_ITERATION) $(THREADS) $(shell openroad -version)
DROUTE_INPUTS = $(BUILD)/6_2_groute.odb flow/route.mk $(LEVEL_SETTINGS) flow/route/droute.tcl
ECO_SETTINGS = $(LEVEL) $(MAIN_CORNERS) $(DRT_END_ITERATION) $(THREADS) $(shell openroad -version)
ECO_INPUTS = $(BUILD)/6_3_route.odb flow/route.mk $(LEVEL_SETTINGS) flow/route/eco.tcl flow/cts/corners.tcl $(FLOW_LIBS) \
  $(BLOCK_LIBS_SLOW) $(BLOCK_LIBS_FAST) $(wildcard constraints/$(LEVEL)/*.sdc)
FINISH_SETTINGS = $(LEVEL) $(FILL_CELLS) $(GDS_ALLOW_EMPTY) $(THREADS) $(shell openroad -version)
FINISH_INPUTS = $(BUILD)/6_4_eco.odb flow/route.mk $(LEVEL_SETTINGS) $(wildcard flow/finish/*.tcl) flow/cts/corners.tcl $(CELL_GDS) $(GDS_LAYER_TECH)

# Run an OpenROAD script of a stage, pinned to THREADS cores when CORES names them
# Use: $(call stage_run,LOG,SETTINGS,SCRIPT)
PIN_CORES = $(if $(CORES),taskset -c $(CORES))
stage_run = $(call run_logged,$(1),env $(2) $(PIN_CORES) $(OPENROAD_RUN) $(3))

.PHONY: cts route groute eco finish lane-final-views

cts: $(BUILD)/6_1_cts.odb
groute: $(BUILD)/6_2_groute.odb
route: $(BUILD)/6_3_route.odb
eco: $(BUILD)/6_4_eco.odb
finish: $(BUILD)/6_final.odb

$(BUILD)/stamps/6_1_cts.sha: FORCE | $(BUILD)/5_place.odb $(FLOW_LIBS)
	@$(call stamp,$@,$(CTS_SETTINGS),$(CTS_INPUTS))

# Build the tree and repair the main mode, then repair hold in the other modes
# Each mode has a session of its own, because a port delay measured from the tree can't be read twice.
$(BUILD)/6_1_cts.odb: $(BUILD)/stamps/6_1_cts.sha
	@echo "== cts $(LEVEL): start"
	@start=$$(date +%s); \
	$(call stage_run,$(BUILD)/logs/6_1_cts.log,STAGE=cts FLOW_CORNERS='$(MAIN_CORNERS)',flow/cts/$(CTS_SCRIPT).tcl) && \
	$(foreach mode,$(HOLD_MODES),$(call stage_run,$(BUILD)/logs/6_1_cts_$(mode).log,STAGE=cts MODE=$(mode) FLOW_CORNERS='$(HOLD_CORNERS)',flow/cts/hold.tcl) && ) \
	$(foreach script,$(CTS_AFTER),$(call stage_run,$(BUILD)/logs/6_1_cts_$(basename $(notdir $(script))).log,STAGE=cts FLOW_CORNERS='$(MAIN_CORNERS)',$(script)) && ) \
	echo "== cts $(LEVEL): done in $$(( $$(date +%s) - start )) s"

$(BUILD)/stamps/6_2_groute.sha: FORCE | $(BUILD)/6_1_cts.odb
	@$(call stamp,$@,$(GROUTE_SETTINGS),$(GROUTE_INPUTS))

$(BUILD)/6_2_groute.odb: $(BUILD)/stamps/6_2_groute.sha
	@echo "== groute $(LEVEL): start"
	@start=$$(date +%s); \
	$(call stage_run,$(BUILD)/logs/6_2_groute.log,STAGE=groute FLOW_CORNERS='$(MAIN_CORNERS)',flow/route/groute.tcl) && \
	$(foreach mode,$(GROUTE_HOLD_MODES),$(call stage_run,$(BUILD)/logs/6_2_groute_$(mode).log,STAGE=groute MODE=$(mode) FLOW_CORNERS='$(HOLD_CORNERS)',flow/cts/hold.tcl) && ) \
	$(foreach script,$(GROUTE_AFTER),$(call stage_run,$(BUILD)/logs/6_2_groute_$(basename $(notdir $(script))).log,STAGE=groute FLOW_CORNERS='$(MAIN_CORNERS)',$(script)) && ) \
	echo "== groute $(LEVEL): done in $$(( $$(date +%s) - start )) s"

$(BUILD)/stamps/6_3_route.sha: FORCE | $(BUILD)/6_2_groute.odb
	@$(call stamp,$@,$(DROUTE_SETTINGS),$(DROUTE_INPUTS))

$(BUILD)/6_3_route.odb: $(BUILD)/stamps/6_3_route.sha
	@echo "== route $(LEVEL): start"
	@start=$$(date +%s); \
	$(call stage_run,$(BUILD)/logs/6_3_route.log,STAGE=route,flow/route/droute.tcl) && \
	echo "== route $(LEVEL): done in $$(( $$(date +%s) - start )) s"

$(BUILD)/stamps/6_4_eco.sha: FORCE | $(BUILD)/6_3_route.odb
	@$(call stamp,$@,$(ECO_SETTINGS),$(ECO_INPUTS))

# Repair slew and capacitance from the extracted routes, and route the changed nets again
$(BUILD)/6_4_eco.odb: $(BUILD)/stamps/6_4_eco.sha
	@echo "== eco $(LEVEL): start"
	@start=$$(date +%s); \
	$(call stage_run,$(BUILD)/logs/6_4_eco.log,STAGE=eco FLOW_CORNERS='$(MAIN_CORNERS)',flow/route/eco.tcl) && \
	echo "== eco $(LEVEL): done in $$(( $$(date +%s) - start )) s"

$(BUILD)/stamps/6_final.sha: FORCE | $(BUILD)/6_4_eco.odb
	@$(call stamp,$@,$(FINISH_SETTINGS),$(FINISH_INPUTS))

# Fill, stream the GDS, and report timing from extracted parasitics, one session a mode
# The layer file's LEF paths count from the DEF's folder, so the run-time copy names them in full.
# It also keeps KLayout from reading every LEF that lies beside the DEF, such as a lane's abstract.
$(BUILD)/6_final.odb: $(BUILD)/stamps/6_final.sha
	@echo "== finish $(LEVEL): start"
	@start=$$(date +%s); \
	$(call stage_run,$(BUILD)/logs/6_final.log,STAGE=finish,flow/finish/finish.tcl) && \
	sed -e 's|<lefdef>|<lefdef><read-lef-with-def>false</read-lef-with-def>|' -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(BLOCK_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  $(GDS_LAYER_TECH) > $(BUILD)/6_final.lyt && \
	$(call run_logged,$(BUILD)/logs/6_final_gds.log,GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' klayout -zz \
	  -rd design_name=$(TOP) -rd in_def=$(BUILD)/6_final.def -rd 'in_files=$(CELL_GDS) $(BLOCK_GDS)' \
	  -rd tech_file=$(BUILD)/6_final.lyt -rd layer_map= -rd seal_file= -rd out_file=$(BUILD)/6_final.gds \
	  -r $(FLOW_HOME)/util/def2stream.py) && \
	$(foreach mode,$(PLACE_MODES) shift,$(call stage_run,$(BUILD)/logs/6_final_$(mode).log,STAGE=finish MODE=$(mode),flow/finish/report.tcl) && ) \
	$(call run_logged,$(BUILD)/logs/6_final_image.log,QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/finish/image.tcl) && \
	echo "== finish $(LEVEL): done in $$(( $$(date +%s) - start )) s"

$(BUILD)/6_final.gds: $(BUILD)/6_final.odb

# Write the lane's abstract and its three timing views from the routed lane
# Each corner has a session of its own. The top finds them in LANE_VIEW_DIR. The views stage runs
# only at the lane.
LANE_VIEW_SDC := constraints/hcmp_lane/view.sdc
LANE_VIEW_CORNERS := SS TT FF
LANE_VIEW_LIBS_SS = $(LIB_SLOW)
LANE_VIEW_LIBS_TT = $(LIB_TYPICAL)
LANE_VIEW_LIBS_FF = $(LIB_FAST)

# Latency that stands in for a missing clock tree in flow/views/write.tcl
# A clock net that drives more than LANE_VIEW_TREE_FANOUT clock pins counts as unbuffered.
LANE_VIEW_LATENCY_PS ?= 270
LANE_VIEW_TREE_FANOUT ?= 200

STAGES += views
.PHONY: views
views: $(if $(filter hcmp_lane,$(LEVEL)),lane-final-views)

LANE_FINAL_VIEWS := $(foreach corner,$(LANE_VIEW_CORNERS),$(BUILD)/hcmp_lane_$(corner).lib)
lane-final-views: $(BUILD)/hcmp_lane.lef $(LANE_FINAL_VIEWS)
	@VIEW_CORNERS='$(LANE_VIEW_CORNERS)' VIEW_PATTERN=$(BUILD)/hcmp_lane_%s.lib \
	  sta -no_splash -exit flow/views/check.tcl 2>&1 | tee $(BUILD)/logs/views_final_check.log

$(BUILD)/hcmp_lane.lef: $(BUILD)/6_final.odb flow/place/abstract.tcl
	@$(call run_logged,$(BUILD)/logs/lane_final_abstract.log,LANE_SOURCE=$< LANE_LEF=$@ $(OPENROAD_RUN) flow/place/abstract.tcl)

$(BUILD)/hcmp_lane_%.lib: $(BUILD)/6_final.odb $(LANE_VIEW_SDC) flow/views/write.tcl
	@echo "== lane-final-views $*: start from $<"
	@$(call run_logged,$(BUILD)/logs/views_final_$*.log,VIEW_CORNER=$* VIEW_SOURCE=$< VIEW_OUTPUT=$@ \
	  VIEW_LIBS='$(LANE_VIEW_LIBS_$*)' VIEW_SDC=$(LANE_VIEW_SDC) VIEW_PLANNED_LATENCY_PS=$(LANE_VIEW_LATENCY_PS) \
	  VIEW_TREE_FANOUT=$(LANE_VIEW_TREE_FANOUT) $(OPENROAD_RUN) flow/views/write.tcl)
