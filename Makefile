# Plaice-TDP physical build, one target per level and stage (plaice_engine-place, plaice_top-pdn, ...)

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

# Threads of each level's OpenROAD sessions. Both levels' databases came out byte for byte the same at 8
# and 12 threads (runs G4 and G11), and twelve route a third faster.
THREADS_plaice_engine ?= 12
THREADS_plaice_top ?= 12
BUILD ?= build
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

LEVELS := plaice_engine plaice_top
STAGES := synth floorplan pdn place cts grt route eco finish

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
OUT_cts := cts.odb
OUT_grt := grt.odb
OUT_route := routed.odb
OUT_eco := eco.odb
OUT_trim := trim.odb
OUT_finish := final.odb

# The top's tree balance chains go beside their clock pins after the ECO (flow/trim.tcl), so its finish
# stage reads that stage's database
LAST_EDIT = $(if $(filter plaice_top,$(1)),trim.odb,eco.odb)

# The platform's SRAM Liberty with the read data's capacitance limit in pF, as sign-off mends it
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LIBS := $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(BUILD)/kit/RM_IHPSG13_1P_512x64_c2_bm_bist_$(corner).lib)
$(BUILD)/kit/%.lib: $(PLATFORM)/lib/%.lib
	@mkdir -p $(@D)
	sed -E 's/(max_capacitance *: *)"6\.4e-14"/\10.064/' $< > $@

FLOW_COMMON := flow/settings/common.tcl
OPENROAD_COMMON := $(FLOW_COMMON) flow/load.tcl
VIEWS := $(BUILD)/plaice_engine/views/plaice_engine.lef \
  $(foreach corner,slow typ fast,$(BUILD)/plaice_engine/views/plaice_engine_$(corner).lib)

.PHONY: all engine top signoff ci-flow clean FORCE plaice_engine-views \
  $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) gds)) plaice_top-trim

all: engine top
engine: plaice_engine-gds plaice_engine-views
top: engine
	$(MAKE) --no-print-directory plaice_top-gds

# Inputs of each stage besides its scripts and settings
INPUTS_synth = flow/abc_delay.script $(RTL_$(1))
INPUTS_floorplan = flow/load.tcl flow/floorplan_partition.tcl flow/floorplan_top.tcl flow/settings/$(1)/synth.tcl \
  flow/settings/$(1)/pdn.tcl $(SDC_$(1)) $(BUILD)/$(1)/synth.v $(if $(filter plaice_top,$(1)),$(VIEWS))
INPUTS_pdn = flow/load.tcl flow/pdn_partition.tcl flow/pdn_top.tcl $(SDC_$(1)) $(BUILD)/$(1)/floorplan.odb
INPUTS_place = flow/load.tcl flow/scan_stitch.tcl flow/spares.tcl flow/settings/spares.tcl \
  $(if $(filter plaice_top,$(1)),flow/static_tree.tcl) flow/report_paths.tcl $(SDC_$(1)) $(BUILD)/$(1)/pdn.odb
INPUTS_cts = flow/load.tcl flow/report_clock.tcl flow/report_paths.tcl flow/block_clock.tcl flow/block_feed.tcl flow/clock_balance.tcl flow/gate_balance.tcl \
  $(if $(filter plaice_top,$(1)),flow/clock_reach.tcl) $(SDC_$(1)) $(BUILD)/$(1)/placed.odb
INPUTS_grt = flow/load.tcl flow/report_clock.tcl flow/report_paths.tcl flow/block_antennas.tcl flow/sram_antennas.tcl \
  $(SDC_$(1)) $(BUILD)/$(1)/cts.odb
INPUTS_route = flow/load.tcl $(SDC_$(1)) $(BUILD)/$(1)/grt.odb
INPUTS_eco = $(wildcard flow/settings/$(1)/eco.tcl) flow/load.tcl flow/extract.tcl flow/route_changes.tcl flow/sram_antennas.tcl flow/clock_pin_slew.tcl flow/eco_clock.tcl flow/gate_balance.tcl flow/skew_repair.tcl flow/clock_gates.tcl $(if $(filter plaice_top,$(1)),flow/sram_pins.tcl flow/tree_balance.tcl) flow/report_clock.tcl $(SDC_$(1)) $(BUILD)/$(1)/routed.odb
INPUTS_trim = flow/load.tcl flow/route_changes.tcl $(SDC_$(1)) $(BUILD)/$(1)/eco.odb
INPUTS_finish = flow/load.tcl flow/extract.tcl flow/clock_pin_slew.tcl flow/report_clock.tcl flow/report_paths.tcl $(SDC_$(1)) \
  $(BUILD)/$(1)/$(call LAST_EDIT,$(1))
BUILT_synth =
BUILT_floorplan = $(BUILD)/$(1)/synth.v $(if $(filter plaice_top,$(1)),$(VIEWS))
BUILT_pdn = $(BUILD)/$(1)/floorplan.odb
BUILT_place = $(BUILD)/$(1)/pdn.odb
PREVIOUS_floorplan =
PREVIOUS_pdn = $(BUILD)/$(1)/floorplan.odb
PREVIOUS_place = $(BUILD)/$(1)/pdn.odb
BUILT_cts = $(BUILD)/$(1)/placed.odb
BUILT_grt = $(BUILD)/$(1)/cts.odb
BUILT_route = $(BUILD)/$(1)/grt.odb
BUILT_eco = $(BUILD)/$(1)/routed.odb
BUILT_trim = $(BUILD)/$(1)/eco.odb
BUILT_finish = $(BUILD)/$(1)/$(call LAST_EDIT,$(1))
PREVIOUS_cts = $(BUILD)/$(1)/placed.odb
PREVIOUS_grt = $(BUILD)/$(1)/cts.odb
PREVIOUS_route = $(BUILD)/$(1)/grt.odb
PREVIOUS_eco = $(BUILD)/$(1)/routed.odb
PREVIOUS_trim = $(BUILD)/$(1)/eco.odb
PREVIOUS_finish = $(BUILD)/$(1)/$(call LAST_EDIT,$(1))

# Settings file of each stage, where it is not named after the stage
SETTINGS_grt = route
SETTINGS_eco = route
SETTINGS_finish = route

# Content stamp of a stage: the sha256 of its scripts, settings, sources and the previous stage's output,
# rewritten only when that sum changes, so that a stage is redone for a new content and never for a new date.
# Outputs of earlier stages are built first but are compared by content only. The new stamp is written under
# a name of its own process, since the base's make and this one may check the engine's stamps at once.
define stamp
$(BUILD)/$(1)/$(2).sha256: FORCE | $(call BUILT_$(2),$(1)) $(KIT_LIBS)
	@mkdir -p $$(@D)
	@sha256sum flow/$(2).tcl $(FLOW_COMMON) flow/settings/$(1)/$(or $(SETTINGS_$(2)),$(2)).tcl $(call INPUTS_$(2),$(1)) \
	  | sha256sum > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
endef

define synth_stage
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.sha256
	LEVEL=$(1) OUT=$(BUILD)/$(1) RTL_FILES="$(RTL_$(1))" $(YOSYS) -q -l $(BUILD)/$(1)/synth.log -c flow/synth.tcl
	@grep -A14 'design hierarchy' $(BUILD)/$(1)/synth_stat.txt | grep -E '^ +[0-9]+ ' || true
$(1)-synth: $(BUILD)/$(1)/synth.v
endef

define openroad_stage
$(BUILD)/$(1)/$(OUT_$(2)): $(BUILD)/$(1)/$(2).sha256
	LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC_$(1)) THREADS=$(THREADS_$(1)) $(if $(call PREVIOUS_$(2),$(1)),FROM_DB=$(call PREVIOUS_$(2),$(1))) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS_$(1)) -log $(BUILD)/$(1)/$(2).log flow/$(2).tcl \
	  > $(BUILD)/$(1)/$(2).out 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).out; exit 1; }
$(1)-$(2): $(BUILD)/$(1)/$(OUT_$(2))
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stamp,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call synth_stage,$(level))))
$(foreach level,$(LEVELS),$(foreach stage,$(filter-out synth,$(STAGES)),$(eval $(call openroad_stage,$(level),$(stage)))))
$(eval $(call stamp,plaice_top,trim))
$(eval $(call openroad_stage,plaice_top,trim))

# Earlier releases, each built by its own make from its tag, in a checkout of its own under build/releases.
# Release 1.2's make builds release 1.0 from its commit and the ECOs of releases 1.1 and 1.2 on it.
RELEASE_TAG ?= v1.2
RELEASES := $(BUILD)/releases
.PHONY: release-from-tag
release-from-tag:
	@git rev-parse -q --verify '$(RELEASE_TAG)^{commit}' > /dev/null || { echo "no tag $(RELEASE_TAG)"; exit 1; }
	rm -rf $(RELEASES)/$(RELEASE_TAG)
	mkdir -p $(RELEASES)/$(RELEASE_TAG)
	git archive $(RELEASE_TAG) | tar -x -C $(RELEASES)/$(RELEASE_TAG)
	$(MAKE) --no-print-directory -C $(RELEASES)/$(RELEASE_TAG) release

# Start of the frozen check: release 1.2's die, rows and pins of each level, written once from its clean build
# into signoff/start/ by flow/frozen_start.tcl, which refuses a database without that build's digest. Sign-off
# compares the new layouts' ports, pins, pin order and outline with these files.
FROZEN_FROM ?= $(RELEASES)/v1.2/build/release_1_2
.PHONY: frozen-start
frozen-start:
	for level in $(LEVELS); do \
	  LEVEL=$$level OUT=$(BUILD)/frozen_start FROM_DB=$(FROZEN_FROM)/$$level/final.odb \
	    DIGESTS=runs/release_1_2.sha256 DEF=signoff/start/$$level.def \
	    $(OPENROAD) -exit -no_init -log $(BUILD)/frozen_start_$$level.log flow/frozen_start.tcl || exit 1; \
	done

# A database other than release 1.2's must be refused: here release 1.2's top in place of its engine
.PHONY: frozen-start-test
frozen-start-test:
	if LEVEL=plaice_engine OUT=$(BUILD)/frozen_start_test FROM_DB=$(FROZEN_FROM)/plaice_top/final.odb \
	    DIGESTS=runs/release_1_2.sha256 DEF=$(BUILD)/frozen_start_test/plaice_engine.def \
	    $(OPENROAD) -exit -no_init flow/frozen_start.tcl > $(BUILD)/frozen_start_test.log 2>&1; then \
	  echo "frozen-start-test: a wrong database was accepted"; exit 1; fi
	grep -q "not release 1.2's" $(BUILD)/frozen_start_test.log
	@echo "frozen-start-test: a wrong database is refused"

# GDS of the routed level, with the cells', SRAMs' and hardened blocks' own GDS merged in, redone like the
# stages when the content of the database, the script or a block's GDS changes
GDS_plaice_engine =
GDS_plaice_top = $(BUILD)/plaice_engine/final.gds
define gds_stage
$(BUILD)/$(1)/gds.sha256: FORCE | $(BUILD)/$(1)/final.odb $(GDS_$(1))
	@sha256sum flow/gds.py $(BUILD)/$(1)/final.odb $(GDS_$(1)) | sha256sum > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/gds.sha256
	LEVEL=$(1) OUT=$(BUILD)/$(1) BLOCK_GDS="$(GDS_$(1))" $(KLAYOUT) -zz -r flow/gds.py > $(BUILD)/$(1)/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }
$(1)-gds: $(BUILD)/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call gds_stage,$(level))))

# Abstract of the routed engine: LEF, and Liberty written one corner a session
INPUTS_abstract = flow/load.tcl $(SDC_$(1)) $(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.spef
BUILT_abstract = $(BUILD)/$(1)/final.odb
$(eval $(call stamp,plaice_engine,abstract))
$(VIEWS) &: $(BUILD)/plaice_engine/abstract.sha256
	mkdir -p $(BUILD)/plaice_engine/views
	for corner in slow typ fast; do \
	  LEVEL=plaice_engine OUT=$(BUILD)/plaice_engine SDC=$(SDC_plaice_engine) THREADS=$(THREADS_plaice_engine) \
	    FROM_DB=$(BUILD)/plaice_engine/final.odb VIEW_CORNER=$$corner SDC_FOR_VIEWS=1 \
	    $(OPENROAD) -exit -no_init -threads $(THREADS_plaice_engine) -log $(BUILD)/plaice_engine/views_$$corner.log \
	    flow/abstract.tcl > $(BUILD)/plaice_engine/views_$$corner.out 2>&1 || exit 1; \
	done
plaice_engine-views: $(VIEWS)

# Layout pictures of the placed and routed levels
runs/%_placed.png: $(BUILD)/%/placed.odb flow/picture.py
	@mkdir -p runs
	LEVEL=$* OUT=$(BUILD)/$* DEF=$(BUILD)/$*/placed.def PICTURE=$@ $(KLAYOUT) -zz -r flow/picture.py
runs/%_routed.png: $(BUILD)/%/final.odb flow/picture.py
	@mkdir -p runs
	LEVEL=$* OUT=$(BUILD)/$* DEF=$(BUILD)/$*/final.def PICTURE=$@ $(KLAYOUT) -zz -r flow/picture.py

# The final layouts, which the checks and the hand-off views read
RELEASE := $(BUILD)

# Sign-off of both levels on the routed layouts, then the project's own checks. The engine's sign-off runs
# beside the top's flow, two jobs at a time. The checks read the sign-off runs' parasitics, so they run in
# a make of their own once both runs have ended. A failed verdict stops neither the top nor the checks: the
# target reads each verdict from the last line of its log at the end, and fails on any but SIGNOFF PASS.
SIGNOFF ?= signoff
SIGNOFF_JOBS_plaice_engine ?= 3
SIGNOFF_JOBS_plaice_top ?= 12
.PHONY: signoff-plaice_engine signoff-plaice_top
signoff:
	rm -f $(BUILD)/signoff/checks.status
	$(MAKE) --no-print-directory --jobs=2 signoff-plaice_top
	$(MAKE) --no-print-directory checks || echo 1 > $(BUILD)/signoff/checks.status
	@status=0; for level in $(LEVELS); do \
	  verdict=$$(tail -1 $(BUILD)/signoff/$$level.log); echo "$$level: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; if [ -f $(BUILD)/signoff/checks.status ]; then echo "checks: failed"; status=1; fi; exit $$status

define signoff_level
signoff-$(1): $(2)
	@mkdir -p $(BUILD)/signoff
	$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS_$(1)) --out $(BUILD)/signoff/$(1) \
	  > $(BUILD)/signoff/$(1).log 2>&1 || true
	@tail -3 $(BUILD)/signoff/$(1).log
endef
$(eval $(call signoff_level,plaice_engine,engine))
$(eval $(call signoff_level,plaice_top,top signoff-plaice_engine $(if $(RELEASE_ORDER),release-plaice_engine)))

# Release: make signoff's runs and, on the same build, each level's run with the release bars, into
# build/signoff/release/LEVEL, then the hand-off views beside the checks, which share the chain and BIST
# descriptions, so those are written first. The engine's release run follows its sign-off during the top's
# flow. The top's runs start only once both of the engine's have ended: before that, no passed engine run
# exists, sign-off's DRC of the top then reads the four engines' full layout flat, and with release 1.2's
# decap its parts held 13 to 18 GB each and were killed for lack of memory on a 47 GB machine. With the
# engine's run passed, no part of the top's DRC went over 3.3 GB (release 1.2's clean build). The top's two
# runs then go one after the other, the plain run at 4 jobs and the release run, which leaves out the kit's
# extra rules, at 7, as that build ran them.
.PHONY: release release-plaice_engine release-plaice_top
RELEASE_SIGNOFF_JOBS_plaice_top := 4
RELEASE_JOBS_plaice_top ?= 7
release:
	rm -f $(BUILD)/signoff/checks.status
	$(MAKE) --no-print-directory --jobs=3 RELEASE_ORDER=1 SIGNOFF_JOBS_plaice_top=$(RELEASE_SIGNOFF_JOBS_plaice_top) \
	  release-plaice_top
	$(MAKE) --no-print-directory $(BUILD)/handoff/scan_chains.txt $(BUILD)/handoff/bist.txt
	$(MAKE) --no-print-directory --keep-going --jobs=2 handoff checks compare-ports compare-ports-test equiv-units \
	  equiv-units-test power-breakdown \
	  || echo 1 > $(BUILD)/signoff/checks.status
	@status=0; for log in $(LEVELS:%=$(BUILD)/signoff/%.log) $(LEVELS:%=$(BUILD)/signoff/release/%.log); do \
	  verdict=$$(tail -1 $$log); echo "$$log: $$verdict"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; if [ -f $(BUILD)/signoff/checks.status ]; then echo "checks or hand-off views: failed"; status=1; fi; \
	exit $$status

RELEASE_JOBS_plaice_engine ?= $(SIGNOFF_JOBS_plaice_engine)
define release_level
release-$(1): $(2)
	@mkdir -p $(BUILD)/signoff/release
	$(SIGNOFF) run signoff/$(1).toml --release -j $(RELEASE_JOBS_$(1)) --out $(BUILD)/signoff/release/$(1) \
	  > $(BUILD)/signoff/release/$(1).log 2>&1 || true
	@tail -3 $(BUILD)/signoff/release/$(1).log
endef
$(eval $(call release_level,plaice_engine,signoff-plaice_engine))
$(eval $(call release_level,plaice_top,top release-plaice_engine $(if $(RELEASE_ORDER),signoff-plaice_top)))
-include scripts/checks.mk
-include scripts/compare.mk
-include scripts/power.mk
-include tests/equiv/equiv.mk

# Continuous integration: the engine through global placement
ci-flow: plaice_engine-pdn
	LEVEL=plaice_engine OUT=$(BUILD)/plaice_engine SDC=$(SDC_plaice_engine) THREADS=$(THREADS_plaice_engine) \
	  FROM_DB=$(BUILD)/plaice_engine/pdn.odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS_plaice_engine) -log $(BUILD)/plaice_engine/ci.log flow/ci_checks.tcl \
	  > $(BUILD)/plaice_engine/ci.out 2>&1 || { tail -30 $(BUILD)/plaice_engine/ci.out; exit 1; }
	@if grep -E '\[(WARNING|ERROR) STA-' $(BUILD)/plaice_engine/floorplan.log $(BUILD)/plaice_engine/ci.log; then \
	  echo "ci-flow: the constraints name objects that do not exist"; exit 1; fi
	@grep -E '^ci:' $(BUILD)/plaice_engine/ci.log

# Continuous integration: the testbench and its mutants, the engine's flow checks and placement, early sign-off
# of both levels, and the floorplan check with its own test. Every step runs, and any failure fails the target.
# The function checks run beside the engine's flow and the top's synthesis, three jobs at a time, so the
# engine's flow takes 8 threads there.
CI_STEPS := ci-function ci-flow ci-early-engine ci-early-top ci-floorplan ci-floorplan-test
.PHONY: ci ci-function ci-early-engine ci-early-top ci-floorplan ci-floorplan-test
ci:
	$(MAKE) --keep-going --jobs=3 --output-sync=target THREADS_plaice_engine=8 $(CI_STEPS)

ci-function:
	signoff run signoff/plaice_top.toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/ci/function

ci-early-engine: plaice_engine-place
	signoff run signoff/plaice_engine.toml --early $(BUILD)/plaice_engine/placed.odb --out $(BUILD)/ci/early_engine

ci-early-top: plaice_top-synth
	signoff run signoff/plaice_top.toml --early $(BUILD)/plaice_top/synth.v --out $(BUILD)/ci/early_top

ci-floorplan: plaice_engine-place
	$(OPENROAD) -python -exit scripts/check_floorplan.py plaice_engine $(BUILD)/plaice_engine/placed.odb \
	  flow/settings/plaice_engine

ci-floorplan-test:
	$(OPENROAD) -python -exit scripts/check_floorplan.py --expect tests/cases/floorplan_bad.expect plaice_engine \
	  tests/cases/floorplan_bad.def tests/cases/floorplan_bad.tcl

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# Hand-off views for chip integration, collected from the final databases
-include scripts/handoff.mk
