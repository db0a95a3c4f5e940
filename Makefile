# Kurtatsch-HCMP flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LEVELS := hcmp_lane hcmp
LEVEL ?= hcmp_lane
TOP = $(LEVEL)
BUILD = build/$(LEVEL)
THREADS ?= 8
export LEVEL TOP BUILD THREADS

# The flat level exists only for the scan shift simulation of the whole block
ifeq ($(filter $(LEVEL),$(LEVELS) flat),)
$(error LEVEL must be one of $(LEVELS) flat)
endif

include flow/common/platform.mk

# Each level's own flow settings
# Both files are read, and each level's stages hash only their own.
include flow/levels/hcmp_lane.mk flow/levels/hcmp.mk
LEVEL_SETTINGS = $(wildcard flow/levels/$(LEVEL).mk)

# Level settings
# The estimate is the plan's, the planned size is the specification's limit.
CELL_ESTIMATE_hcmp_lane := 24000
CELL_ESTIMATE_hcmp := 17000
SYNTH_BLACKBOXES_hcmp := hcmp_lane
CELL_ESTIMATE := $(CELL_ESTIMATE_$(LEVEL))
SYNTH_BLACKBOXES := $(SYNTH_BLACKBOXES_$(LEVEL))
PLANNED_CELLS := $(shell sed -n 's/^cells *= *//p' signoff/$(LEVEL).limits.toml 2>/dev/null)
export CELL_ESTIMATE SYNTH_BLACKBOXES PLANNED_CELLS

# Hardened lane views for the top
# The lane's last stage writes them.
LANE_LEF ?= build/hcmp_lane/hcmp_lane.lef
BLOCK_LEFS_hcmp := $(LANE_LEF)
BLOCK_LEFS := $(BLOCK_LEFS_$(LEVEL))
export BLOCK_LEFS

# RTL sources
RTL_FILES := $(shell tclsh flow/common/rtl_files.tcl $(LEVEL) files)
RTL_INC := $(shell tclsh flow/common/rtl_files.tcl $(LEVEL) inc)
RTL_DEFINES := $(shell tclsh flow/common/rtl_files.tcl $(LEVEL) defines)
export RTL_FILES RTL_INC RTL_DEFINES

# Run a tool with its whole output in a log, showing progress lines and errors
# Use: $(call run_logged,LOG,COMMAND)
run_logged = mkdir -p $(dir $(1)) && $(2) 2>&1 | tee $(1) | { grep --line-buffered -E '^(== |ERROR|\[ERROR|Error)' || true; }

# Stamp a stage from its settings and input files
# Use: $(call stamp,STAMP,SETTINGS,FILES)
stamp = flow/common/stamp.sh $(1) '$(strip $(2))' $(3)

.PHONY: all clean FORCE
FORCE:

# Stage fragments and project checks
-include flow/*.mk
-include scripts/*.mk

# Run the make of another level
# A make exports its own level's values of the settings that follow the level, and a make reads a
# setting from its environment before its own default. A make that runs another level's make takes
# them out of the environment first, so that the other level takes its own. Without this, make
# signoff (run as the lane) built the top with the lane's placement growth and no trunk buffer.
LEVEL_DEPENDENT := PLACE_GROWTH PLACE_REPAIR_TIMING TRUNK_BUFFER TRUNK_Y DELAY_BUFFER MATCH_TOLERANCE \
  MATCH_OFFSET GATE_FLOPS SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT ROUTE_LAYER_ADJUSTMENT \
  GROUTE_ALLOW_CONGESTION GROUTE_REPAIR DRT_END_ITERATION
LEVEL_MAKE = env $(addprefix -u ,$(LEVEL_DEPENDENT)) $(MAKE) --no-print-directory

.DEFAULT_GOAL := all

# Build every stage of every level, the lane first
all:
	$(foreach level,$(LEVELS),$(LEVEL_MAKE) LEVEL=$(level) $(STAGES) &&) true

clean:
	rm -rf $(BUILD)

# Reference model, test cases and the pipeline model
.PHONY: cases model-check model
cases:
	python3 model/make_cases.py

model-check:
	python3 model/test_model.py

# The pipeline model runs outside CI, for several minutes
model:
	sh model/murphi/run.sh

# The formal runs that answer the mutants that no port shows
.PHONY: mutant-proofs
mutant-proofs:
	python3 tb/formal/mutant_proofs.py --out build/formal

# Checksums of each level's final files, the GDS without its time stamps, and the lane's views
.PHONY: layout-digest
layout-digest:
	@for level in $(LEVELS); do \
	  for file in 5_place.odb 6_final.odb 6_final.def 6_final.v; do md5sum build/$$level/$$file || exit 1; done; \
	  python3 scripts/digest/gds_digest.py build/$$level/6_final.gds || exit 1; \
	done
	@md5sum build/hcmp_lane/hcmp_lane.lef build/hcmp_lane/hcmp_lane_SS.lib build/hcmp_lane/hcmp_lane_TT.lib \
	  build/hcmp_lane/hcmp_lane_FF.lib

# Checks of every landing (the README's test command)
.PHONY: ci
ci:
	bash scripts/ci/run_checks.sh
