# Netlist and target checks: scan and BIST on the stitched netlists, the RTL reset check, flat timing and
# the targets that sign-off does not measure, each with its bad-input test

PYTHON ?= python3
STA ?= sta
CHECKS := $(BUILD)/checks

# The routed databases once they exist, the placed ones until then
ENGINE_DB := $(firstword $(wildcard $(BUILD)/plaice_engine/final.odb) $(BUILD)/plaice_engine/placed.odb)
TOP_DB := $(firstword $(wildcard $(BUILD)/plaice_top/final.odb) $(BUILD)/plaice_top/placed.odb)
ENGINE_CHAINS := $(BUILD)/plaice_engine/scan_chains.txt
TOP_CHAINS := $(BUILD)/plaice_top/scan_chains.txt
ENGINE_NETLIST := $(CHECKS)/netlist/plaice_engine.v
TOP_NETLIST := $(CHECKS)/netlist/plaice_top.v
TOP_SIM := $(CHECKS)/sim_top

# Parasitics from sign-off runs, when both levels have them
SPEF_DIRS := $(BUILD)/signoff/plaice_top/parasitics $(BUILD)/signoff/plaice_engine/parasitics
SPEF_ENV := $(if $(and $(wildcard $(BUILD)/signoff/plaice_top/parasitics/slow_1p08V_125C.spef),$(wildcard $(BUILD)/signoff/plaice_engine/parasitics/slow_1p08V_125C.spef)),TOP_SPEF_DIR=$(word 1,$(SPEF_DIRS)) ENGINE_SPEF_DIR=$(word 2,$(SPEF_DIRS)))

FLAT_ENV := TOP_NETLIST=$(TOP_NETLIST) ENGINE_NETLIST=$(ENGINE_NETLIST) KIT_LIB_DIR=$(BUILD)/kit $(SPEF_ENV)
FLAT_STA := $(STA) -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl
SIM_ARGS := --top $(TOP_NETLIST) --engine $(ENGINE_NETLIST) --build-dir $(TOP_SIM)
SCAN_ARGS := --top-chains $(TOP_CHAINS) --engine-chains $(ENGINE_CHAINS)

# $(call passes,NAME,COMMAND): the command must succeed. $(call fails,NAME,COMMAND[,PATTERN]): a bad input, so
# the command must fail, and print PATTERN if one is given. Either way the result goes to results.txt and the
# recipe goes on, so that one run reports every check.
define passes
@mkdir -p $(CHECKS)/logs
@if ! $(2) > $(CHECKS)/logs/$(1).log 2>&1; then echo "FAIL $(1)"; \
  elif grep -qE 'verdict ESTIMATED|, [1-9][0-9]* estimated' $(CHECKS)/logs/$(1).log; then echo "ESTIMATED $(1)"; \
  else echo "PASS $(1)"; fi | tee -a $(CHECKS)/results.txt
@grep -E '^(scan|bist|xprop|flat_timing|targets)[: ]|^(PASS|FAIL|ESTIMATED) ' $(CHECKS)/logs/$(1).log | sed 's/^/  /' || true
endef

define fails
@mkdir -p $(CHECKS)/logs
@if $(2) > $(CHECKS)/logs/$(1).log 2>&1; then echo "FAIL $(1) (passed a bad input)"; \
  elif [ -n '$(3)' ] && ! grep -qE '$(3)' $(CHECKS)/logs/$(1).log; then echo "FAIL $(1) (failed without '$(3)')"; \
  else echo "PASS $(1) (bad input refused)"; fi | tee -a $(CHECKS)/results.txt
endef

.PHONY: checks checks-selftest checks-netlists checks-run checks-bad checks-clean-results checks-summary

# One after the other, since every step appends to results.txt
checks:
	@$(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST)) checks-clean-results checks-run checks-bad checks-summary
checks-selftest:
	@$(MAKE) --no-print-directory -j1 -f $(firstword $(MAKEFILE_LIST)) checks-clean-results checks-bad checks-summary

checks-clean-results:
	@mkdir -p $(CHECKS)
	@rm -f $(CHECKS)/results.txt

# Netlists of the databases as they stand: the checks never rebuild a database
checks-netlists:
	@mkdir -p $(CHECKS)/netlist
	@for pair in $(ENGINE_DB):$(ENGINE_NETLIST) $(TOP_DB):$(TOP_NETLIST); do \
	  db=$${pair%%:*}; netlist=$${pair#*:}; \
	  if [ ! -f $$db ]; then echo "checks: missing database $$db"; exit 1; fi; \
	  if [ ! $$netlist -nt $$db ]; then \
	    echo "writing $$netlist from $$db"; \
	    DB=$$db NETLIST=$$netlist $(OPENROAD) -exit -no_init -threads 2 scripts/write_netlist.tcl \
	      > $${netlist%.v}.log 2>&1 || { tail -5 $${netlist%.v}.log; exit 1; }; \
	  fi; \
	done

checks-run: checks-netlists
	$(call passes,xprop,$(PYTHON) scripts/rtl_xprop.py --out $(CHECKS)/xprop)
	$(call passes,scan_engine,$(PYTHON) scripts/netlist_sim.py scan --level plaice_engine --simulator icarus \
	  --engine $(ENGINE_NETLIST) --engine-chains $(ENGINE_CHAINS) --out $(CHECKS)/scan_engine)
	$(call passes,scan_top,$(PYTHON) scripts/netlist_sim.py scan --level plaice_top $(SIM_ARGS) $(SCAN_ARGS) \
	  --seeds 1 2 --out $(CHECKS)/scan_top)
	$(call passes,bist,$(PYTHON) scripts/netlist_sim.py bist $(SIM_ARGS) --runs clean fault --out $(CHECKS)/bist)
	@rm -rf $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/flat_timing
	$(call passes,flat_timing_func,env MODE=func $(FLAT_ENV) RESULT=$(CHECKS)/flat_timing/func.txt $(FLAT_STA))
	$(call passes,flat_timing_shift,env MODE=shift $(FLAT_ENV) RESULT=$(CHECKS)/flat_timing/shift.txt $(FLAT_STA))
	$(call passes,flat_timing_capture,env MODE=capture $(FLAT_ENV) RESULT=$(CHECKS)/flat_timing/capture.txt $(FLAT_STA))
	$(call passes,flat_timing_bist,env MODE=bist $(FLAT_ENV) RESULT=$(CHECKS)/flat_timing/bist.txt $(FLAT_STA))
	$(call passes,targets,$(OPENROAD) -python -exit scripts/check_targets.py --engine-db $(ENGINE_DB) \
	  --top-db $(TOP_DB) $(SCAN_ARGS) --flat-timing $(CHECKS)/flat_timing --bist $(CHECKS)/bist/bist_clean.log)

# Bad inputs, each of which its check must refuse
checks-bad: checks-netlists $(CHECKS)/bad/scan_chains_top_long.txt
	$(call fails,bad_xprop_no_reset,$(PYTHON) scripts/rtl_xprop.py --skip-core-reset --out $(CHECKS)/bad/xprop,XPROP FAIL)
	$(call fails,bad_scan_broken_link,$(PYTHON) scripts/netlist_sim.py scan --level plaice_engine --simulator icarus \
	  --engine $(ENGINE_NETLIST) --engine-chains $(ENGINE_CHAINS) --break-link $$(cat tests/cases/scan_broken_link.txt) \
	  --out $(CHECKS)/bad/scan_broken_link,SCAN FAIL: shift chain)
	$(call fails,bad_scan_long_chain,$(PYTHON) scripts/netlist_sim.py scan --level plaice_top $(SIM_ARGS) \
	  --top-chains $(CHECKS)/bad/scan_chains_top_long.txt --engine-chains $(ENGINE_CHAINS) --out $(CHECKS)/bad/scan_long_chain,SCAN FAIL: shift chain 7)
	$(call fails,bad_bist_fault_missed,$(PYTHON) scripts/netlist_sim.py bist $(SIM_ARGS) --runs fault_unexpected \
	  --out $(CHECKS)/bad/bist_fault,done with busy 0)
	$(call fails,bad_bist_slow,$(PYTHON) scripts/netlist_sim.py bist $(SIM_ARGS) --runs short_limit \
	  --out $(CHECKS)/bad/bist_slow,core cycles from the synchronized start)
	@mkdir -p $(CHECKS)/bad
	$(call fails,bad_flat_timing_parasitics,env MODE=func TOP_NETLIST=$(TOP_NETLIST) ENGINE_NETLIST=$(ENGINE_NETLIST) \
	  KIT_LIB_DIR=$(BUILD)/kit RESULT=$(CHECKS)/bad/flat_func.txt TOP_SPEF_DIR=tests/cases ENGINE_SPEF_DIR=tests/cases $(FLAT_STA),missing file tests/cases/slow_1p08V_125C.spef)
	$(call fails,bad_targets_long_chain,$(OPENROAD) -python -exit scripts/check_targets.py --engine-db $(ENGINE_DB) \
	  --top-db $(TOP_DB) --top-chains $(CHECKS)/bad/scan_chains_top_long.txt --engine-chains $(ENGINE_CHAINS) \
	  --flat-timing $(CHECKS)/flat_timing --bist $(CHECKS)/bist/bist_clean.log,^FAIL +chains )

# Bad input for the chain checks: the top's own chain list with chain 7 claimed 20 flops longer
$(CHECKS)/bad/scan_chains_top_long.txt: $(TOP_CHAINS)
	@mkdir -p $(@D)
	awk '$$1 == "chain" && $$2 == "7" { sub(/length [0-9]+/, "length " ($$4 + 20)) } { print }' $< > $@

checks-summary:
	@passed=$$(grep -c '^PASS' $(CHECKS)/results.txt || true); failed=$$(grep -c '^FAIL' $(CHECKS)/results.txt || true); \
	  estimated=$$(grep -c '^ESTIMATED' $(CHECKS)/results.txt || true); \
	  if [ "$$estimated" -gt 0 ]; then echo "checks: $$estimated estimated without parasitics, neither passed nor failed"; fi; \
	  echo "checks: $$passed passed, $$failed failed"; [ "$$failed" -eq 0 ]
