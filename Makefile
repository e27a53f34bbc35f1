# Plaice-TDP physical build, one target per level and stage (plaice_engine-place, plaice_top-pdn, ...)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

THREADS ?= 4
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

LEVELS := plaice_engine plaice_top
STAGES := synth floorplan pdn place
NEXT_STAGES := cts route finish

# Sources and constraints of each level
RTL_plaice_engine ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
RTL_plaice_top ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
SDC_plaice_engine ?= constraints/plaice_engine.sdc
SDC_plaice_top ?= constraints/plaice_top.sdc

# Outputs of each stage
OUT_synth := synth.v
OUT_floorplan := floorplan.odb
OUT_pdn := pdn.odb
OUT_place := placed.odb

FLOW_COMMON := flow/settings/common.tcl
OPENROAD_COMMON := $(FLOW_COMMON) flow/load.tcl
VIEWS := $(BUILD)/plaice_engine/views/plaice_engine.lef \
  $(foreach corner,slow typ fast,$(BUILD)/plaice_engine/views/plaice_engine_$(corner).lib)

.PHONY: all engine top ci-flow clean FORCE plaice_engine-views $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) $(NEXT_STAGES)))

all: engine top
engine: plaice_engine-place plaice_engine-views
top: plaice_top-place

# Inputs of each stage besides its scripts and settings
INPUTS_synth = flow/abc_delay.script $(RTL_$(1))
INPUTS_floorplan = flow/load.tcl flow/floorplan_partition.tcl flow/floorplan_top.tcl flow/settings/$(1)/synth.tcl \
  flow/settings/$(1)/pdn.tcl $(SDC_$(1)) $(BUILD)/$(1)/synth.v $(if $(filter plaice_top,$(1)),$(VIEWS))
INPUTS_pdn = flow/load.tcl flow/pdn_partition.tcl flow/pdn_top.tcl $(SDC_$(1)) $(BUILD)/$(1)/floorplan.odb
INPUTS_place = flow/load.tcl flow/scan_stitch.tcl flow/report_paths.tcl $(SDC_$(1)) $(BUILD)/$(1)/pdn.odb
BUILT_synth =
BUILT_floorplan = $(BUILD)/$(1)/synth.v $(if $(filter plaice_top,$(1)),$(VIEWS))
BUILT_pdn = $(BUILD)/$(1)/floorplan.odb
BUILT_place = $(BUILD)/$(1)/pdn.odb
BUILT_abstract = $(BUILD)/$(1)/placed.odb
PREVIOUS_floorplan =
PREVIOUS_pdn = $(BUILD)/$(1)/floorplan.odb
PREVIOUS_place = $(BUILD)/$(1)/pdn.odb

# Content stamp of a stage: the sha256 of its scripts, settings, sources and the previous stage's output,
# rewritten only when that sum changes, so that a stage is redone for a new content and never for a new date.
# Outputs of earlier stages are built first but are compared by content only.
define stamp
$(BUILD)/$(1)/$(2).sha256: FORCE | $(call BUILT_$(2),$(1))
	@mkdir -p $$(@D)
	@sha256sum flow/$(2).tcl $(FLOW_COMMON) flow/settings/$(1)/$(2).tcl $(call INPUTS_$(2),$(1)) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

define synth_stage
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha256
	LEVEL=$(1) OUT=$(BUILD)/$(1) RTL_FILES="$(RTL_$(1))" $(YOSYS) -q -l $(BUILD)/$(1)/synth.log -c flow/synth.tcl
	@grep -A14 'design hierarchy' $(BUILD)/$(1)/synth_stat.txt | grep -E '^ +[0-9]+ ' || true
$(1)-synth: $(BUILD)/$(1)/synth.v
endef

define openroad_stage
$(BUILD)/$(1)/$(OUT_$(2)): $(BUILD)/$(1)/$(2).sha256
	LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC_$(1)) THREADS=$(THREADS) $(if $(call PREVIOUS_$(2),$(1)),FROM_DB=$(call PREVIOUS_$(2),$(1))) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/$(1)/$(2).log flow/$(2).tcl \
	  > $(BUILD)/$(1)/$(2).out 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).out; exit 1; }
$(1)-$(2): $(BUILD)/$(1)/$(OUT_$(2))
endef

define next_stage
$(1)-$(2):
	@echo "$$@: clock tree, routing and finishing are not part of the flow yet"; exit 1
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stamp,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call synth_stage,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,floorplan pdn place,$(eval $(call openroad_stage,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(foreach stage,$(NEXT_STAGES),$(eval $(call next_stage,$(level),$(stage)))))

# Abstract of the placed engine: LEF, and Liberty written one corner a session
INPUTS_abstract = flow/load.tcl $(SDC_$(1)) $(BUILD)/$(1)/placed.odb
$(eval $(call stamp,plaice_engine,abstract))
$(VIEWS) &: $(BUILD)/plaice_engine/abstract.sha256
	mkdir -p $(BUILD)/plaice_engine/views
	for corner in slow typ fast; do \
	  LEVEL=plaice_engine OUT=$(BUILD)/plaice_engine SDC=$(SDC_plaice_engine) THREADS=$(THREADS) \
	    FROM_DB=$(BUILD)/plaice_engine/placed.odb VIEW_CORNER=$$corner SDC_FOR_VIEWS=1 \
	    $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/plaice_engine/views_$$corner.log \
	    flow/abstract.tcl > $(BUILD)/plaice_engine/views_$$corner.out 2>&1 || exit 1; \
	done
plaice_engine-views: $(VIEWS)

# Layout pictures of the placed levels
runs/%_placed.png: $(BUILD)/%/placed.odb flow/picture.py
	@mkdir -p runs
	LEVEL=$* OUT=$(BUILD)/$* PICTURE=$@ $(KLAYOUT) -zz -r flow/picture.py

# Continuous integration: the engine through global placement
ci-flow: plaice_engine-pdn
	LEVEL=plaice_engine OUT=$(BUILD)/plaice_engine SDC=$(SDC_plaice_engine) THREADS=$(THREADS) \
	  FROM_DB=$(BUILD)/plaice_engine/pdn.odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS) -log $(BUILD)/plaice_engine/ci.log flow/ci_checks.tcl \
	  > $(BUILD)/plaice_engine/ci.out 2>&1 || { tail -30 $(BUILD)/plaice_engine/ci.out; exit 1; }
	@if grep -E '\[(WARNING|ERROR) STA-' $(BUILD)/plaice_engine/floorplan.log $(BUILD)/plaice_engine/ci.log; then \
	  echo "ci-flow: the constraints name objects that do not exist"; exit 1; fi
	@grep -E '^ci:' $(BUILD)/plaice_engine/ci.log

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))
