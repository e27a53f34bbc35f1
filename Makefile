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
OUT_finish := final.odb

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

.PHONY: all engine top signoff ci-flow clean FORCE plaice_engine-views engine-base-link plaice_top-eco_regs \
  $(foreach level,$(LEVELS),$(addprefix $(level)-,$(STAGES) gds))

all: engine top
engine:
	$(MAKE) --no-print-directory engine-base-link
	$(MAKE) --no-print-directory plaice_engine-spares $(RELEASE)/plaice_engine/views/plaice_engine.lef
top: engine
	$(MAKE) --no-print-directory plaice_top-gds
	$(MAKE) --no-print-directory plaice_top-spares

# Inputs of each stage besides its scripts and settings
INPUTS_synth = flow/abc_delay.script $(RTL_$(1))
INPUTS_floorplan = flow/load.tcl flow/floorplan_partition.tcl flow/floorplan_top.tcl flow/settings/$(1)/synth.tcl \
  flow/settings/$(1)/pdn.tcl $(SDC_$(1)) $(BUILD)/$(1)/synth.v $(if $(filter plaice_top,$(1)),$(VIEWS))
INPUTS_pdn = flow/load.tcl flow/pdn_partition.tcl flow/pdn_top.tcl $(SDC_$(1)) $(BUILD)/$(1)/floorplan.odb
INPUTS_place = flow/load.tcl flow/scan_stitch.tcl $(if $(filter plaice_top,$(1)),flow/static_tree.tcl) flow/report_paths.tcl $(SDC_$(1)) $(BUILD)/$(1)/pdn.odb
INPUTS_cts = flow/load.tcl flow/report_clock.tcl flow/report_paths.tcl flow/block_clock.tcl flow/block_feed.tcl flow/clock_balance.tcl \
  $(SDC_$(1)) $(BUILD)/$(1)/placed.odb
INPUTS_grt = flow/load.tcl flow/report_clock.tcl flow/report_paths.tcl flow/block_antennas.tcl $(SDC_$(1)) \
  $(BUILD)/$(1)/cts.odb
INPUTS_route = flow/load.tcl $(SDC_$(1)) $(BUILD)/$(1)/grt.odb
INPUTS_eco = $(wildcard flow/settings/$(1)/eco.tcl) flow/load.tcl flow/extract.tcl flow/eco_clock.tcl $(if $(filter plaice_top,$(1)),flow/sram_pins.tcl) flow/report_clock.tcl $(SDC_$(1)) $(BUILD)/$(1)/routed.odb
INPUTS_finish = flow/load.tcl flow/report_clock.tcl flow/report_paths.tcl $(SDC_$(1)) $(BUILD)/$(1)/eco.odb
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
BUILT_finish = $(BUILD)/$(1)/eco.odb
PREVIOUS_cts = $(BUILD)/$(1)/placed.odb
PREVIOUS_grt = $(BUILD)/$(1)/cts.odb
PREVIOUS_route = $(BUILD)/$(1)/grt.odb
PREVIOUS_eco = $(BUILD)/$(1)/routed.odb
PREVIOUS_finish = $(BUILD)/$(1)/eco.odb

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
	@if [ -L $(BUILD)/$(1) ]; then echo "$(BUILD)/$(1) is release 1.0's, linked, and is never rebuilt here"; exit 1; fi
	LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(SDC_$(1)) THREADS=$(THREADS_$(1)) $(if $(call PREVIOUS_$(2),$(1)),FROM_DB=$(call PREVIOUS_$(2),$(1))) \
	  $(OPENROAD) -exit -no_init -threads $(THREADS_$(1)) -log $(BUILD)/$(1)/$(2).log flow/$(2).tcl \
	  > $(BUILD)/$(1)/$(2).out 2>&1 || { tail -20 $(BUILD)/$(1)/$(2).out; exit 1; }
$(1)-$(2): $(BUILD)/$(1)/$(OUT_$(2))
endef

$(foreach level,$(LEVELS),$(foreach stage,$(STAGES),$(eval $(call stamp,$(level),$(stage)))))
$(foreach level,$(LEVELS),$(eval $(call synth_stage,$(level))))
$(foreach stage,$(filter-out synth,$(STAGES)),$(eval $(call openroad_stage,plaice_engine,$(stage))))

# Release 1.0, the frozen layout of both levels, rebuilt from its tagged commit in a checkout of its own (by the
# commit, so that a clone without tags builds it too; a tag v1.0 that names another commit stops the build). Its engine is the
# engine of every later release, and its top is where the top's functional ECOs start. The layout is used only
# if its files have the digests of the release 1.0 build.
BASE_TAG := v1.0
BASE_COMMIT := af30711c3371d8fcc0ef338c201b391d47552200
BASE_SRC := $(BUILD)/base/src
BASE_BUILD := $(BASE_SRC)/build
BASE_DIGESTS := runs/release_1_0.sha256
.PHONY: base-engine base-top base-check-engine base-check base-check-test
$(BASE_SRC)/Makefile:
	@tag=$$(git rev-parse -q --verify '$(BASE_TAG)^{commit}'); \
	if [ -n "$$tag" ] && [ "$$tag" != $(BASE_COMMIT) ]; then \
	  echo "base: the tag $(BASE_TAG) names $$tag, not release 1.0's commit $(BASE_COMMIT)"; exit 1; fi
	rm -rf $(BASE_SRC)
	mkdir -p $(BASE_SRC)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_SRC)
base-engine: $(BASE_SRC)/Makefile
	$(MAKE) --no-print-directory -C $(BASE_SRC) engine
base-top: base-engine
	$(MAKE) --no-print-directory -C $(BASE_SRC) top

# The digests of the release 1.0 build, checked before anything reads the base, the engine's as soon as it is
# built, and a file changed by one byte must fail the same check
base-check-engine: base-engine
	grep ' plaice_engine/' $(BASE_DIGESTS) | (cd $(BASE_BUILD) && sha256sum --check --strict -)
base-check: base-top base-check-engine
	cd $(BASE_BUILD) && sha256sum --check --strict $(abspath $(BASE_DIGESTS))
base-check-test: base-top
	rm -rf $(BUILD)/base/check_test
	mkdir -p $(BUILD)/base/check_test/plaice_top
	cp $(BASE_BUILD)/plaice_top/synth.v $(BUILD)/base/check_test/plaice_top/
	echo >> $(BUILD)/base/check_test/plaice_top/synth.v
	grep ' plaice_top/synth.v$$' $(BASE_DIGESTS) > $(BUILD)/base/check_test/digests.sha256
	if (cd $(BUILD)/base/check_test && sha256sum --check --strict digests.sha256); then \
	  echo "base-check-test: a changed synth.v passed the digest check"; exit 1; fi
	@echo "base-check-test: a changed synth.v is refused"

# The engine is release 1.0's, taken as it stands and linked, for the release 1.1 top and as the start of the
# release 1.2 engine. Nothing here rebuilds it: the release 1.1 top's GDS reads it in the base, and a stage
# rule that would write through the link stops.
engine-base-link: base-check-engine
	@if [ -e $(BUILD)/plaice_engine ] && [ ! -L $(BUILD)/plaice_engine ]; then \
	  echo "engine: $(BUILD)/plaice_engine is a folder of its own; release 1.0's engine is linked there"; exit 1; fi
	ln -sfn base/src/build/plaice_engine $(BUILD)/plaice_engine

# The top's functional ECO of release 1.1 on release 1.0's routed top, redone when the content of its script,
# settings, constraints, the new synthesis or the base changes
INPUTS_eco_regs = flow/eco_regs.tcl $(FLOW_COMMON) flow/load.tcl flow/extract.tcl flow/finish.tcl flow/report_clock.tcl \
  flow/report_paths.tcl flow/picture.py $(wildcard flow/settings/plaice_top/*.tcl) $(SDC_plaice_top) \
  $(BUILD)/plaice_top/synth.v $(BASE_BUILD)/plaice_top/final.odb $(BASE_BUILD)/plaice_top/scan_chains.txt
$(BUILD)/plaice_top/eco_regs.sha256: FORCE | base-check $(BUILD)/plaice_top/synth.v $(KIT_LIBS)
	@mkdir -p $(@D)
	@sha256sum $(INPUTS_eco_regs) | sha256sum > $@.new.$$$$; \
	if cmp -s $@.new.$$$$ $@; then rm $@.new.$$$$; else mv $@.new.$$$$ $@; fi
$(BUILD)/plaice_top/final.odb: $(BUILD)/plaice_top/eco_regs.sha256 | engine-base-link
	LEVEL=plaice_top OUT=$(BUILD)/plaice_top SDC=$(SDC_plaice_top) THREADS=$(THREADS_plaice_top) \
	  FROM_DB=$(BASE_BUILD)/plaice_top/final.odb SYNTH=$(BUILD)/plaice_top/synth.v \
	  $(OPENROAD) -exit -no_init -threads $(THREADS_plaice_top) -log $(BUILD)/plaice_top/eco_regs.log flow/eco_regs.tcl \
	  > $(BUILD)/plaice_top/eco_regs.out 2>&1 || { tail -20 $(BUILD)/plaice_top/eco_regs.out; exit 1; }
plaice_top-eco_regs: $(BUILD)/plaice_top/final.odb

# The stage on two bad inputs beside the build: more hold uncertainty at the new flops, which its local repair
# must mend, and more setup uncertainty than a period at one of them, which must stop it
.PHONY: eco-regs-test
eco-regs-test: $(BUILD)/plaice_top/eco_regs.sha256 | engine-base-link
	for case in hold setup; do \
	  rm -rf $(BUILD)/eco_test_$$case; mkdir -p $(BUILD)/eco_test_$$case; \
	  LEVEL=plaice_top OUT=$(BUILD)/eco_test_$$case SDC=$(SDC_plaice_top) THREADS=$(THREADS_plaice_top) \
	    FROM_DB=$(BASE_BUILD)/plaice_top/final.odb SYNTH=$(BUILD)/plaice_top/synth.v \
	    ECO_TEST_SDC=tests/cases/eco_regs_$$case.sdc $(OPENROAD) -exit -no_init -threads $(THREADS_plaice_top) \
	    -log $(BUILD)/eco_test_$$case/eco_regs.log flow/eco_regs.tcl > $(BUILD)/eco_test_$$case/eco_regs.out 2>&1 \
	    && echo 0 > $(BUILD)/eco_test_$$case/status || echo 1 > $(BUILD)/eco_test_$$case/status; \
	done
	grep -E '^eco_regs: repair round 1, [1-9]' $(BUILD)/eco_test_hold/eco_regs.out
	grep -E '^eco_regs_repair_1: slack' $(BUILD)/eco_test_hold/eco_regs.out
	@if [ "$$(cat $(BUILD)/eco_test_hold/status)" != 0 ]; then \
	  tail -5 $(BUILD)/eco_test_hold/eco_regs.out; echo "eco-regs-test: the repair did not mend the hold misses"; exit 1; fi
	@if [ "$$(cat $(BUILD)/eco_test_setup/status)" = 0 ] || \
	  ! grep -q 'eco_regs: the edit leaves worst slack' $(BUILD)/eco_test_setup/eco_regs.out; then \
	  echo "eco-regs-test: a setup miss beyond repair did not stop the stage"; exit 1; fi
	@grep -E '^eco_regs: repair round|^eco_regs_repair_[0-9]: slack|edit leaves' $(BUILD)/eco_test_setup/eco_regs.out
	@echo "eco-regs-test: the hold misses were repaired, and the setup miss stopped the stage"

# Release 1.2: spare cells and decoupling fill on both levels, as base-layer ECOs into a folder of their own,
# so that release 1.0's engine and release 1.1's top stay as they were built. The engine starts from release
# 1.0's engine, the top from release 1.1's, whose digests are checked first. Every later view, check and
# hand-off reads this folder.
RELEASE := $(BUILD)/release_1_2
RELEASE_1_1_DIGESTS := runs/release_1_1.sha256
RELEASE_KIT_LIBS := $(KIT_LIBS:$(BUILD)/kit/%=$(RELEASE)/kit/%)
$(RELEASE)/kit/%.lib: $(BUILD)/kit/%.lib
	@mkdir -p $(@D)
	cp $< $@

# The release 1.1 top as make rebuilt it, against the digests of its clean build
.PHONY: release-1-1-check release-1-1-check-test
release-1-1-check: $(BUILD)/plaice_top/final.gds
	cd $(BUILD) && sha256sum --check --strict $(abspath $(RELEASE_1_1_DIGESTS))
release-1-1-check-test: $(BUILD)/plaice_top/final.gds
	rm -rf $(BUILD)/release_1_1_test && mkdir -p $(BUILD)/release_1_1_test/plaice_top
	cp $(BUILD)/plaice_top/final.v $(BUILD)/release_1_1_test/plaice_top/
	sed -i '1s/^/\/\/ changed\n/' $(BUILD)/release_1_1_test/plaice_top/final.v
	grep ' plaice_top/final.v$$' $(RELEASE_1_1_DIGESTS) > $(BUILD)/release_1_1_test/digests.sha256
	if (cd $(BUILD)/release_1_1_test && sha256sum --check --strict digests.sha256); then \
	  echo "release-1-1-check-test: a changed final.v passed the digest check"; exit 1; fi
	@echo "release-1-1-check-test: a changed final.v is refused"

START_plaice_engine := $(BUILD)/plaice_engine
START_plaice_top := $(BUILD)/plaice_top
START_CHECK_plaice_engine := engine-base-link
START_CHECK_plaice_top := release-1-1-check
INPUTS_spares = flow/eco_spares.tcl flow/settings/spares.tcl $(FLOW_COMMON) flow/load.tcl flow/extract.tcl \
  flow/finish.tcl flow/report_clock.tcl flow/report_paths.tcl flow/picture.py \
  $(foreach stage,synth floorplan pdn place cts route finish abstract,$(wildcard flow/settings/$(1)/$(stage).tcl)) \
  $(SDC_$(1)) $(START_$(1))/final.odb $(START_$(1))/scan_chains.txt \
  $(if $(filter plaice_top,$(1)),$(RELEASE)/plaice_engine/views/plaice_engine.lef)
define spares_stage
$(RELEASE)/$(1)/spares.sha256: FORCE | $(START_CHECK_$(1)) $(RELEASE_KIT_LIBS) $(if $(filter plaice_top,$(1)),$(RELEASE)/plaice_engine/views/plaice_engine.lef)
	@mkdir -p $$(@D)
	@sha256sum $(call INPUTS_spares,$(1)) | sha256sum > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
$(RELEASE)/$(1)/final.odb: $(RELEASE)/$(1)/spares.sha256
	cp $(START_$(1))/scan_chains.txt $(RELEASE)/$(1)/scan_chains.txt
	LEVEL=$(1) OUT=$(RELEASE)/$(1) SDC=$(SDC_$(1)) THREADS=$(THREADS_$(1)) FROM_DB=$(START_$(1))/final.odb \
	  $(OPENROAD) -exit -no_init -threads $(THREADS_$(1)) -log $(RELEASE)/$(1)/eco_spares.log flow/eco_spares.tcl \
	  > $(RELEASE)/$(1)/eco_spares.out 2>&1 || { tail -20 $(RELEASE)/$(1)/eco_spares.out; exit 1; }
$(RELEASE)/$(1)/gds.sha256: FORCE | $(RELEASE)/$(1)/final.odb $(if $(filter plaice_top,$(1)),$(RELEASE)/plaice_engine/final.gds)
	@sha256sum flow/gds.py $(RELEASE)/$(1)/final.odb $(if $(filter plaice_top,$(1)),$(RELEASE)/plaice_engine/final.gds) \
	  | sha256sum > $$@.new.$$$$$$$$; \
	if cmp -s $$@.new.$$$$$$$$ $$@; then rm $$@.new.$$$$$$$$; else mv $$@.new.$$$$$$$$ $$@; fi
$(RELEASE)/$(1)/final.gds: $(RELEASE)/$(1)/gds.sha256
	LEVEL=$(1) OUT=$(RELEASE)/$(1) BLOCK_GDS="$(if $(filter plaice_top,$(1)),$(RELEASE)/plaice_engine/final.gds)" \
	  $(KLAYOUT) -zz -r flow/gds.py > $(RELEASE)/$(1)/gds.log 2>&1 || { tail -20 $(RELEASE)/$(1)/gds.log; exit 1; }
.PHONY: $(1)-spares
$(1)-spares: $(RELEASE)/$(1)/final.gds
endef
$(foreach level,$(LEVELS),$(eval $(call spares_stage,$(level))))

# Abstract of the release 1.2 engine, which the release 1.2 top reads, one corner a session
RELEASE_VIEWS := $(RELEASE)/plaice_engine/views/plaice_engine.lef \
  $(foreach corner,slow typ fast,$(RELEASE)/plaice_engine/views/plaice_engine_$(corner).lib)
$(RELEASE_VIEWS) &: $(RELEASE)/plaice_engine/final.odb flow/abstract.tcl flow/load.tcl $(SDC_plaice_engine)
	mkdir -p $(RELEASE)/plaice_engine/views
	for corner in slow typ fast; do \
	  LEVEL=plaice_engine OUT=$(RELEASE)/plaice_engine SDC=$(SDC_plaice_engine) THREADS=$(THREADS_plaice_engine) \
	    FROM_DB=$(RELEASE)/plaice_engine/final.odb VIEW_CORNER=$$corner SDC_FOR_VIEWS=1 \
	    $(OPENROAD) -exit -no_init -threads $(THREADS_plaice_engine) -log $(RELEASE)/plaice_engine/views_$$corner.log \
	    flow/abstract.tcl > $(RELEASE)/plaice_engine/views_$$corner.out 2>&1 || exit 1; \
	done

# Trial of decap placed after routing in every free site of release 1.0's engine, with the kit's Metal1 rules
# alone, and the same rules on one decap cell with a Metal1 shape too near its supply finger, which must fail
# M1.b. The release 1.2 stage chooses its decap sites by query of the routed Metal1 and Via1 all the same.
DECAP_TRIAL := $(RELEASE)/decap_trial
DECAP_TRIAL_COUNT = $(PYTHON_EXE) -c "import klayout.rdb as r, glob, collections, sys; d = r.ReportDatabase(''); \
  d.load(glob.glob(sys.argv[1] + '/*.lyrdb')[0]); \
  print(collections.Counter(d.category_by_id(i.category_id()).name() for i in d.each_item()))"
.PHONY: decap-trial
decap-trial: engine-base-link
	rm -rf $(DECAP_TRIAL) && mkdir -p $(DECAP_TRIAL)
	LEVEL=plaice_engine OUT=$(DECAP_TRIAL) SDC=$(SDC_plaice_engine) THREADS=$(THREADS_plaice_engine) \
	  FROM_DB=$(BUILD)/plaice_engine/final.odb $(OPENROAD) -exit -no_init -threads $(THREADS_plaice_engine) \
	  -log $(DECAP_TRIAL)/trial.log flow/decap_trial.tcl > $(DECAP_TRIAL)/trial.out 2>&1
	LEVEL=plaice_engine OUT=$(DECAP_TRIAL) $(KLAYOUT) -zz -r flow/gds.py > $(DECAP_TRIAL)/gds.log 2>&1
	$(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(DECAP_TRIAL)/final.gds \
	  --topcell=plaice_engine --table=metal1 --mp=4 --run_dir=$(DECAP_TRIAL)/drc > $(DECAP_TRIAL)/drc.log 2>&1
	grep -E 'decap_trial:' $(DECAP_TRIAL)/trial.out
	grep -E 'Executing rule|violations' $(DECAP_TRIAL)/drc.log
	$(DECAP_TRIAL_COUNT) $(DECAP_TRIAL)/drc
	GDS=$(DECAP_TRIAL)/final.gds OUT=$(DECAP_TRIAL)/bad.gds $(KLAYOUT) -zz -r flow/decap_trial_bad.py
	$(PYTHON_EXE) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$(DECAP_TRIAL)/bad.gds \
	  --topcell=decap_trial_bad --table=metal1 --run_dir=$(DECAP_TRIAL)/drc_bad > $(DECAP_TRIAL)/drc_bad.log 2>&1 || true
	$(DECAP_TRIAL_COUNT) $(DECAP_TRIAL)/drc_bad | tee $(DECAP_TRIAL)/drc_bad.txt
	grep -q "'M1.b'" $(DECAP_TRIAL)/drc_bad.txt

# GDS of the routed level, with the cells', SRAMs' and hardened blocks' own GDS merged in, redone like the
# stages when the content of the database, the script or a block's GDS changes
GDS_plaice_engine =
GDS_plaice_top = $(BASE_BUILD)/plaice_engine/final.gds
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
runs/%_routed.png: $(RELEASE)/%/final.odb flow/picture.py
	@mkdir -p runs
	LEVEL=$* OUT=$(RELEASE)/$* DEF=$(RELEASE)/$*/final.def PICTURE=$@ $(KLAYOUT) -zz -r flow/picture.py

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
	$(MAKE) --no-print-directory --keep-going --jobs=2 handoff checks base-check-test release-1-1-check-test \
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
