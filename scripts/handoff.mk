# Hand-off views for chip integration, collected from the final databases of both levels

PYTHON ?= python3
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(RELEASE)/handoff_work
HANDOFF_MODES := func shift capture bist
HANDOFF_THREADS ?= 1

# The release's final databases are named by absolute path, which the flow's own rules do not match, so that
# collecting the views never reruns a layout stage. Build them first with 'make engine top'.
FINAL_BUILD := $(abspath $(RELEASE))
FINAL_TOP := $(FINAL_BUILD)/plaice_top
FINAL_ENGINE := $(FINAL_BUILD)/plaice_engine

HANDOFF_VIEWS := $(HANDOFF)/plaice_top.gds $(HANDOFF)/plaice_top.v $(HANDOFF)/plaice_engine.v \
  $(HANDOFF)/plaice_top.lef $(foreach corner,slow typ fast,$(HANDOFF)/plaice_top_$(corner).lib) \
  $(HANDOFF)/plaice_engine.lef $(foreach corner,slow typ fast,$(HANDOFF)/plaice_engine_$(corner).lib) \
  $(foreach level,plaice_top plaice_engine,$(foreach corner,slow fast,$(HANDOFF)/$(level)_$(corner).spef)) \
  $(foreach level,plaice_top plaice_engine,$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(level)_$(mode).sdc)) \
  $(HANDOFF)/scan_chains.txt $(HANDOFF)/bist.txt

.PHONY: handoff handoff-views handoff-check handoff-check-test
handoff: handoff-views handoff-check handoff-check-test

handoff-views: $(HANDOFF_VIEWS)

# Layout and netlists as the flow wrote them. The top's GDS already holds the engines' and SRAMs' layouts, which
# the check counts cell by cell against the netlists.
$(HANDOFF)/plaice_top.gds: $(FINAL_TOP)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/%.v: $(FINAL_BUILD)/%/final.v
	@mkdir -p $(@D)
	cp $< $@

# Parasitics of the finish stage at each extraction corner
$(HANDOFF)/%_slow.spef: $(FINAL_BUILD)/%/final_slow.spef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/%_fast.spef: $(FINAL_BUILD)/%/final_fast.spef
	@mkdir -p $(@D)
	cp $< $@

# Engine abstract, as the flow wrote it for the top's own layout
$(HANDOFF)/plaice_engine.lef: $(FINAL_ENGINE)/views/plaice_engine.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/plaice_engine_%.lib: $(FINAL_ENGINE)/views/plaice_engine_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Top abstract, one OpenROAD session a corner. abstract.tcl writes under OUT and reads OUT/final.spef, so
# the sessions run in a folder of their own beside the release's levels, which leaves the top's folder untouched.
$(HANDOFF_WORK)/final.spef: $(FINAL_TOP)/final.spef
	@mkdir -p $(@D)
	ln -sf $< $@
$(HANDOFF_WORK)/views/plaice_top_%.lib: $(HANDOFF_WORK)/final.spef $(FINAL_TOP)/final.odb flow/abstract.tcl \
    flow/load.tcl $(SDC_plaice_top) $(foreach corner,slow typ fast,$(FINAL_ENGINE)/views/plaice_engine_$(corner).lib)
	LEVEL=plaice_top OUT=$(HANDOFF_WORK) SDC=$(SDC_plaice_top) THREADS=$(HANDOFF_THREADS) \
	  FROM_DB=$(FINAL_TOP)/final.odb VIEW_CORNER=$* SDC_FOR_VIEWS=1 \
	  $(OPENROAD) -exit -no_init -threads $(HANDOFF_THREADS) -log $(HANDOFF_WORK)/views_$*.log flow/abstract.tcl \
	  > $(HANDOFF_WORK)/views_$*.out 2>&1 || { tail -20 $(HANDOFF_WORK)/views_$*.out; exit 1; }
.SECONDARY: $(foreach corner,slow typ fast,$(HANDOFF_WORK)/views/plaice_top_$(corner).lib)
# The LEF comes from the slow corner's session, the first of the view corners
$(HANDOFF_WORK)/views/plaice_top.lef: $(HANDOFF_WORK)/views/plaice_top_slow.lib
	test -s $@ && touch $@
$(HANDOFF)/plaice_top.lef: $(HANDOFF_WORK)/views/plaice_top.lef
	@mkdir -p $(@D)
	cp $< $@
$(HANDOFF)/plaice_top_%.lib: $(HANDOFF_WORK)/views/plaice_top_%.lib
	@mkdir -p $(@D)
	cp $< $@

# Constraints of each level and mode, written back by the timer with the mode resolved
define handoff_sdc
$(HANDOFF)/$(1)_$(2).sdc: scripts/handoff_sdc.tcl $(SDC_$(1)) $(FINAL_BUILD)/$(1)/final.odb \
    $(FINAL_BUILD)/$(1)/final_slow.spef $(FINAL_BUILD)/$(1)/final_fast.spef
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	LEVEL=$(1) MODE=$(2) OUT=$(FINAL_BUILD)/$(1) SDC=$(SDC_$(1)) RESULT=$$@ THREADS=1 \
	  $(OPENROAD) -exit -no_init -threads 1 -log $(HANDOFF_WORK)/sdc_$(1)_$(2).log scripts/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/sdc_$(1)_$(2).out 2>&1 || { tail -20 $(HANDOFF_WORK)/sdc_$(1)_$(2).out; exit 1; }
endef
$(foreach level,plaice_top plaice_engine,$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Product-test descriptions: chains traced in the final netlists, BIST from the RTL
$(HANDOFF)/scan_chains.txt: scripts/scan_description.py $(FINAL_TOP)/final.v $(FINAL_ENGINE)/final.v
	@mkdir -p $(@D)
	$(PYTHON) scripts/scan_description.py --top $(FINAL_TOP)/final.v --engine $(FINAL_ENGINE)/final.v --out $@
$(HANDOFF)/bist.txt: scripts/bist_description.py rtl/top/plaice_tap.sv rtl/top/plaice_top.sv \
    rtl/top/plaice_top_bist.sv rtl/engine/plaice_engine.sv rtl/engine/plaice_engine_bist.sv rtl/common/plaice_march.sv
	@mkdir -p $(@D)
	$(PYTHON) scripts/bist_description.py --rtl rtl --out $@

# Every view present and loaded by the tools that integration uses
HANDOFF_CHECK = $(PYTHON) scripts/check_handoff.py --openroad $(OPENROAD) --klayout-python $(or $(PYTHON_EXE),python3)
handoff-check: handoff-views
	$(HANDOFF_CHECK) --views $(HANDOFF) --work $(HANDOFF_WORK)/check

# Bad input: a copy of the views without the top's fast Liberty, which the check must refuse
handoff-check-test: handoff-views
	rm -rf $(HANDOFF_WORK)/missing && mkdir -p $(HANDOFF_WORK)/missing
	for view in $(abspath $(HANDOFF))/*; do ln -s $$view $(HANDOFF_WORK)/missing/; done
	rm $(HANDOFF_WORK)/missing/plaice_top_fast.lib
	if $(HANDOFF_CHECK) --views $(HANDOFF_WORK)/missing --work $(HANDOFF_WORK)/check_missing \
	    > $(HANDOFF_WORK)/check_missing.log 2>&1; then \
	  echo "handoff-check-test: FAIL, the check passed without plaice_top_fast.lib"; exit 1; fi
	[ "$$(grep -c 'missing view' $(HANDOFF_WORK)/check_missing.log)" = 1 ] \
	  && grep -q 'missing view plaice_top_fast.lib' $(HANDOFF_WORK)/check_missing.log \
	  || { echo "handoff-check-test: FAIL, the check failed for another reason"; tail -5 $(HANDOFF_WORK)/check_missing.log; exit 1; }
	@echo "handoff-check-test: PASS, a missing plaice_top_fast.lib is refused"
