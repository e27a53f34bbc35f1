# Power breakdown of a sign-off run: one table per file under $(BUILD)/power/$(POWER_LABEL)

BUILD ?= build
PYTHON ?= python3
OPENROAD ?= openroad
POWER_RUN ?= $(BUILD)/signoff
POWER_LABEL ?= current
POWER_LEVELS ?= plaice_engine plaice_top
POWER_OUT := $(BUILD)/power/$(POWER_LABEL)
POWER_BREAKDOWN = $(PYTHON) scripts/power_breakdown.py --signoff $(POWER_RUN)

# The engine's decoder reports busy on this net, which bounds the idle toggling of its metric registers
POWER_ARGS_plaice_engine := --busy-net u_decoder.busy

.PHONY: power-breakdown power-breakdown-test

define power_level
	@$(POWER_BREAKDOWN) --level $(1) --clock-data $(POWER_OUT)/$(1).clock.tsv --out $(POWER_OUT) $(POWER_ARGS_$(1)) \
	  > $(POWER_OUT)/$(1).log 2>&1 || { tail -n 3 $(POWER_OUT)/$(1).log; exit 1; }
	@tail -n 1 $(POWER_OUT)/$(1).log

endef

power-breakdown: $(foreach level,$(POWER_LEVELS),$(POWER_OUT)/$(level).clock.tsv)
	$(foreach level,$(POWER_LEVELS),$(call power_level,$(level)))
	@echo "power-breakdown: tables in $(POWER_OUT)"

# Two threads each, so that both levels can run side by side under make -j2
$(POWER_OUT)/%.clock.tsv: scripts/clock_tree_report.tcl $(POWER_RUN)/%/layout/final.odb
	@mkdir -p $(POWER_OUT)
	POWER_LEVEL_RUN=$(POWER_RUN)/$* POWER_CLOCK_DATA=$@ $(OPENROAD) -exit -no_init -no_splash -threads 2 \
	  scripts/clock_tree_report.tcl > $(POWER_OUT)/$*.clock.log 2>&1 || { tail -n 5 $(POWER_OUT)/$*.clock.log; exit 1; }

# Bad power tables, each of which must be refused for its own reason: a line cut short, a cell that no
# Liberty file holds, and the largest instance doubled, so that the groups no longer add up to power_mw
POWER_BAD := $(BUILD)/power/bad
POWER_TABLE := $(POWER_RUN)/plaice_engine/power/instances.tsv
POWER_BAD_cut := NR == 1000 { print substr($$0, 1, 40); next } { print }
POWER_BAD_cell := NR == 1000 { $$2 = "sg13g2_unknown_1" } { print }
POWER_BAD_sum := NR == FNR { if (FNR > 1 && $$6 > largest) { largest = $$6; line = FNR }; next } \
  FNR == line { for (field = 3; field <= 6; field++) $$field = 2 * $$field } { print }
POWER_EXPECT_cut := instances.tsv:1000: 3 fields instead of 6
POWER_EXPECT_cell := cell sg13g2_unknown_1 of .* cannot be classified
POWER_EXPECT_sum := groups add up to .* but report.json says power_mw

define power_bad
	@mkdir -p $(POWER_BAD)/$(1)
	@awk -F '\t' -v OFS='\t' -v CONVFMT=%.17g -v OFMT=%.17g '$(POWER_BAD_$(1))' \
	  $(if $(filter sum,$(1)),$(POWER_TABLE)) $(POWER_TABLE) > $(POWER_BAD)/$(1)/instances.tsv
	@if $(POWER_BREAKDOWN) --level plaice_engine --clock-data $(POWER_OUT)/plaice_engine.clock.tsv \
	    --out $(POWER_BAD)/$(1)/tables --instances $(POWER_BAD)/$(1)/instances.tsv > $(POWER_BAD)/$(1)/log 2>&1; then \
	  echo "FAIL power-breakdown-test $(1): the bad table passed"; exit 1; \
	elif ! grep -qE '$(POWER_EXPECT_$(1))' $(POWER_BAD)/$(1)/log; then \
	  echo "FAIL power-breakdown-test $(1): refused for another reason:"; tail -n 1 $(POWER_BAD)/$(1)/log; exit 1; \
	else \
	  echo "PASS power-breakdown-test $(1): $$(tail -n 1 $(POWER_BAD)/$(1)/log)"; \
	fi

endef

power-breakdown-test: $(POWER_OUT)/plaice_engine.clock.tsv
	$(foreach case,cut cell sum,$(call power_bad,$(case)))

# SRAM macro accesses of the workload run, for release 1.2's RTL (label 1_2) and the working tree's (label
# work), each in $(BUILD)/power/macro_access_<label>.txt
MACRO_ACCESS := $(PYTHON) scripts/macro_access.py --out $(BUILD)/power/macro_access
MACRO_ACCESS_RTL ?= rtl
MACRO_ACCESS_BAD := $(BUILD)/power/macro_access/unused_rtl

.PHONY: macro-access macro-access-test

macro-access:
	$(MACRO_ACCESS) --tag v1.2 --label 1_2 --report $(BUILD)/power/macro_access_1_2.txt
	$(MACRO_ACCESS) --rtl $(MACRO_ACCESS_RTL) --label work --report $(BUILD)/power/macro_access_work.txt

# Release 1.2 with the decoder reading the extrinsic banks in the first half-iteration, whose a-priori
# values are zero. The test passes only if the 8 decoder read ports (u_even and u_odd, port A) show unused
# reads and the other 18 macro ports show none.
macro-access-test:
	rm -rf $(MACRO_ACCESS_BAD)
	mkdir -p $(MACRO_ACCESS_BAD)
	git archive v1.2 rtl | tar -x -C $(MACRO_ACCESS_BAD)
	patch -p1 -d $(MACRO_ACCESS_BAD) < tests/cases/macro_unused_read.patch
	$(MACRO_ACCESS) --rtl $(MACRO_ACCESS_BAD)/rtl --label unused_test \
	  --report $(BUILD)/power/macro_access/unused_test.txt > $(BUILD)/power/macro_access/unused_test.log 2>&1 \
	  || { tail -n 3 $(BUILD)/power/macro_access/unused_test.log; exit 1; }
	@awk 'NF == 14 && $$1 != "instance" && $$1 != "total" { \
	    bank = $$1 ~ /\.u_(even|odd)$$/ && $$2 == "A"; \
	    if (bank && $$8 > 0) flagged++; else if (!bank && $$8 == 0) clean++; else wrong = wrong " " $$1 "/" $$2 } \
	  END { if (flagged == 8 && clean == 18 && wrong == "") { print "macro-access-test: PASS, the first half-iteration reads are unused"; exit 0 } \
	        print "macro-access-test: FAIL, " flagged + 0 " bank read ports flagged, " clean + 0 " others clean," wrong; exit 1 }' \
	  $(BUILD)/power/macro_access/unused_test.txt
