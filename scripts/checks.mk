# Netlist and target checks: scan and BIST on the stitched netlists, the RTL reset check, flat timing and
# the targets that sign-off does not measure, each with its bad-input test

PYTHON ?= python3
STA ?= sta
CHECKS := $(BUILD)/checks

# The release's routed databases once they exist, the placed ones until then
ENGINE_DB := $(firstword $(wildcard $(RELEASE)/plaice_engine/final.odb) $(BUILD)/plaice_engine/placed.odb)
TOP_DB := $(firstword $(wildcard $(RELEASE)/plaice_top/final.odb) $(BUILD)/plaice_top/placed.odb)
ENGINE_CHAINS := $(firstword $(wildcard $(RELEASE)/plaice_engine/scan_chains.txt) $(BUILD)/plaice_engine/scan_chains.txt)
TOP_CHAINS := $(firstword $(wildcard $(RELEASE)/plaice_top/scan_chains.txt) $(BUILD)/plaice_top/scan_chains.txt)
ENGINE_NETLIST := $(CHECKS)/netlist/plaice_engine.v
TOP_NETLIST := $(CHECKS)/netlist/plaice_top.v

# Parasitics from sign-off runs, when both levels have them
SPEF_DIRS := $(BUILD)/signoff/plaice_top/parasitics $(BUILD)/signoff/plaice_engine/parasitics
SPEF_ENV := $(if $(and $(wildcard $(BUILD)/signoff/plaice_top/parasitics/slow_1p08V_125C.spef),$(wildcard $(BUILD)/signoff/plaice_engine/parasitics/slow_1p08V_125C.spef)),TOP_SPEF_DIR=$(word 1,$(SPEF_DIRS)) ENGINE_SPEF_DIR=$(word 2,$(SPEF_DIRS)))

# Parasitics go with the netlists of the same sign-off runs
SIGNOFF_NETLISTS := TOP_NETLIST=$(BUILD)/signoff/plaice_top/layout/final.v \
  ENGINE_NETLIST=$(BUILD)/signoff/plaice_engine/layout/final.v
FLAT_NETLISTS := $(if $(SPEF_ENV),$(SIGNOFF_NETLISTS),TOP_NETLIST=$(TOP_NETLIST) ENGINE_NETLIST=$(ENGINE_NETLIST))
FLAT_ENV := $(FLAT_NETLISTS) KIT_LIB_DIR=$(BUILD)/kit $(SPEF_ENV)
FLAT_STA := $(STA) -no_init -no_splash -exit -threads 2 scripts/flat_timing.tcl
SCAN_ARGS := --top-chains $(TOP_CHAINS) --engine-chains $(ENGINE_CHAINS)

# Scan and BIST simulations driven by the product-test descriptions of the hand-off
TEST_CHAINS := $(BUILD)/handoff/scan_chains.txt
TEST_BIST := $(BUILD)/handoff/bist.txt
TEST_SIM := $(PYTHON) scripts/product_test_sim.py
TEST_TOP_ARGS := --top $(TOP_NETLIST) --engine $(ENGINE_NETLIST) --build-dir $(CHECKS)/sim_test

# $(call passes,NAME,COMMAND): the command must succeed. $(call fails,NAME,COMMAND[,PATTERN]): a bad input, so
# the command must fail, and print PATTERN if one is given. Either way the result goes to results.txt and the
# recipe goes on, so that one run reports every check.
define passes
@mkdir -p $(CHECKS)/logs
@if ! $(2) > $(CHECKS)/logs/$(1).log 2>&1; then echo "FAIL $(1)"; \
  elif grep -qE 'verdict ESTIMATED|, [1-9][0-9]* estimated' $(CHECKS)/logs/$(1).log; then echo "ESTIMATED $(1)"; \
  else echo "PASS $(1)"; fi | tee -a $(CHECKS)/results.txt
@grep -E '^(scan|bist|xprop|flat_timing|targets|antennas)[: ]|^(PASS|FAIL|ESTIMATED) ' $(CHECKS)/logs/$(1).log | sed 's/^/  /' || true
endef

define fails
@mkdir -p $(CHECKS)/logs
@if $(2) > $(CHECKS)/logs/$(1).log 2>&1; then echo "FAIL $(1) (passed a bad input)"; \
  elif [ -n '$(3)' ] && ! grep -qE '$(3)' $(CHECKS)/logs/$(1).log; then echo "FAIL $(1) (failed without '$(3)')"; \
  else echo "PASS $(1) (bad input refused)"; fi | tee -a $(CHECKS)/results.txt
endef

# The netlist simulations and the four modes of flat timing run side by side, each into a part of its own,
# which checks-run then reports in this order
PARALLEL_CHECKS := scan_engine scan_top bist flat_timing_func flat_timing_shift flat_timing_capture flat_timing_bist \
  antennas_engine antennas_top
CHECK_scan_engine = $(TEST_SIM) scan --level plaice_engine --engine $(ENGINE_NETLIST) --chains $(TEST_CHAINS) \
  --bist $(TEST_BIST) --build-dir $(CHECKS)/sim_engine --out $(CHECKS)/scan_engine
CHECK_scan_top = $(TEST_SIM) scan $(TEST_TOP_ARGS) --chains $(TEST_CHAINS) --bist $(TEST_BIST) --seeds 1 2 \
  --out $(CHECKS)/scan_top
CHECK_bist = $(TEST_SIM) bist $(TEST_TOP_ARGS) --chains $(TEST_CHAINS) --bist $(TEST_BIST) --faults all --out $(CHECKS)/bist
CHECK_flat_timing_func = env MODE=func $(FLAT_ENV) RESULT=$(CHECKS)/flat_timing/func.txt $(FLAT_STA)
CHECK_flat_timing_shift = env MODE=shift $(FLAT_ENV) RESULT=$(CHECKS)/flat_timing/shift.txt $(FLAT_STA)
CHECK_flat_timing_capture = env MODE=capture $(FLAT_ENV) RESULT=$(CHECKS)/flat_timing/capture.txt $(FLAT_STA)
CHECK_flat_timing_bist = env MODE=bist $(FLAT_ENV) RESULT=$(CHECKS)/flat_timing/bist.txt $(FLAT_STA)
# Antenna ratios of each level's GDS by the strict copy of the kit's deck (scripts/check_antennas.py)
ANTENNA_CHECK := $(PYTHON) scripts/check_antennas.py --threads 2
CHECK_antennas_engine = $(ANTENNA_CHECK) --gds $(RELEASE)/plaice_engine/final.gds --top plaice_engine \
  --out $(CHECKS)/antennas/plaice_engine
CHECK_antennas_top = $(ANTENNA_CHECK) --gds $(RELEASE)/plaice_top/final.gds --top plaice_top \
  --out $(CHECKS)/antennas/plaice_top

# The top's scan and BIST runs share one simulator build, so BIST waits for scan
$(CHECKS)/parts/bist.txt: $(CHECKS)/parts/scan_top.txt
$(CHECKS)/parts/%.txt:
	@mkdir -p $(CHECKS)/logs $(@D)
	@if ! $(CHECK_$*) > $(CHECKS)/logs/$*.log 2>&1; then echo "FAIL $*"; \
	  elif grep -qE 'verdict ESTIMATED|, [1-9][0-9]* estimated' $(CHECKS)/logs/$*.log; then echo "ESTIMATED $*"; \
	  else echo "PASS $*"; fi > $@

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

checks-run: checks-netlists $(TEST_CHAINS) $(TEST_BIST)
	$(call passes,xprop,$(PYTHON) scripts/rtl_xprop.py --out $(CHECKS)/xprop)
	$(call passes,scan_description_order,$(PYTHON) scripts/scan_description.py --top tests/cases/chain_order_top.v \
	  --engine tests/cases/chain_order_engine.v --out $(CHECKS)/scan_description/order.txt \
	  --expect tests/cases/chain_order.expect)
	@rm -rf $(CHECKS)/parts $(CHECKS)/flat_timing && mkdir -p $(CHECKS)/parts $(CHECKS)/flat_timing
	@$(MAKE) --no-print-directory -j$(words $(PARALLEL_CHECKS)) -f $(firstword $(MAKEFILE_LIST)) \
	  $(PARALLEL_CHECKS:%=$(CHECKS)/parts/%.txt)
	@for name in $(PARALLEL_CHECKS); do \
	  tee -a $(CHECKS)/results.txt < $(CHECKS)/parts/$$name.txt; \
	  grep -E '^(scan|bist|xprop|flat_timing|targets|antennas)[: ]|^(PASS|FAIL|ESTIMATED) ' $(CHECKS)/logs/$$name.log | sed 's/^/  /' || true; \
	done
	$(call passes,nearest_spare,env DB=$(ENGINE_DB) CELL=sg13g2_nand2_1 X=850 Y=400 $(OPENROAD) -exit -no_init \
	  scripts/nearest_spare.tcl)
	$(call passes,targets,$(OPENROAD) -python -exit scripts/check_targets.py --engine-db $(ENGINE_DB) \
	  --top-db $(TOP_DB) $(SCAN_ARGS) --flat-timing $(CHECKS)/flat_timing --bist $(CHECKS)/bist/bist_clean.log)

# Bad inputs, each of which its check must refuse
checks-bad: checks-netlists $(CHECKS)/bad/scan_chains_top_long.txt $(CHECKS)/bad/scan_chains_short.txt \
    $(CHECKS)/bad/scan_chains_order.txt $(CHECKS)/bad/bist_swapped.txt $(CHECKS)/bad/bist_slow.txt \
    $(CHECKS)/bad/chain_order_cut.v $(CHECKS)/bad/chain_order_stray.v $(CHECKS)/bad/chain_order_spare_clock.v
	$(call fails,bad_nearest_spare_type,env DB=$(ENGINE_DB) CELL=sg13g2_nand2_2 X=850 Y=400 $(OPENROAD) -exit \
	  -no_init scripts/nearest_spare.tcl,no free spare sg13g2_nand2_2)
	$(call fails,bad_xprop_no_reset,$(PYTHON) scripts/rtl_xprop.py --skip-core-reset --out $(CHECKS)/bad/xprop,XPROP FAIL)
	$(call fails,bad_scan_broken_link,$(PYTHON) scripts/netlist_sim.py scan --level plaice_engine --simulator icarus \
	  --engine $(ENGINE_NETLIST) --engine-chains $(ENGINE_CHAINS) --break-link $$(cat tests/cases/scan_broken_link.txt) \
	  --out $(CHECKS)/bad/scan_broken_link,SCAN FAIL: shift chain)
	$(call fails,bad_scan_description_cut,$(PYTHON) scripts/scan_description.py --top $(CHECKS)/bad/chain_order_cut.v \
	  --engine tests/cases/chain_order_engine.v --out $(CHECKS)/bad/chain_order_cut.txt,a chain or clock is cut)
	$(call fails,bad_scan_description_stray,$(PYTHON) scripts/scan_description.py --top $(CHECKS)/bad/chain_order_stray.v \
	  --engine tests/cases/chain_order_engine.v --out $(CHECKS)/bad/chain_order_stray.txt,is on no chain(,) and no reason is known)
	$(call fails,bad_scan_description_spare,$(PYTHON) scripts/scan_description.py \
	  --top $(CHECKS)/bad/chain_order_spare_clock.v --engine tests/cases/chain_order_engine.v \
	  --out $(CHECKS)/bad/chain_order_spare_clock.txt,CLK net clock_buffered is not driven by a sg13g2_tielo)
	$(call fails,bad_scan_short,$(TEST_SIM) scan $(TEST_TOP_ARGS) --chains $(CHECKS)/bad/scan_chains_short.txt \
	  --bist $(TEST_BIST) --out $(CHECKS)/bad/scan_short,SCAN FAIL: shift chain 7)
	$(call fails,bad_scan_order,$(TEST_SIM) scan $(TEST_TOP_ARGS) --chains $(CHECKS)/bad/scan_chains_order.txt \
	  --bist $(TEST_BIST) --out $(CHECKS)/bad/scan_order,SCAN FAIL: chain 7 position)
	$(call fails,bad_bist_swapped,$(TEST_SIM) bist $(TEST_TOP_ARGS) --chains $(TEST_CHAINS) \
	  --bist $(CHECKS)/bad/bist_swapped.txt --faults u_engine3/u_odd --out $(CHECKS)/bad/bist_swapped,TAP FAIL: vector line)
	$(call fails,bad_bist_slow,$(TEST_SIM) bist $(TEST_TOP_ARGS) --chains $(TEST_CHAINS) --bist $(CHECKS)/bad/bist_slow.txt \
	  --faults none --out $(CHECKS)/bad/bist_slow,done never rose after the synchronized start)
	@mkdir -p $(CHECKS)/bad
	$(call fails,bad_flat_timing_parasitics,env MODE=func TOP_NETLIST=$(TOP_NETLIST) ENGINE_NETLIST=$(ENGINE_NETLIST) \
	  KIT_LIB_DIR=$(BUILD)/kit RESULT=$(CHECKS)/bad/flat_func.txt TOP_SPEF_DIR=tests/cases ENGINE_SPEF_DIR=tests/cases $(FLAT_STA),missing file tests/cases/slow_1p08V_125C.spef)
	@mkdir -p $(CHECKS)/bad/engine_spef
	@for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  awk '$$1 == "*D_NET" && !dropped { skip = 1; dropped = 1 } !skip { print } skip && $$1 == "*END" { skip = 0 }' \
	    $(word 2,$(SPEF_DIRS))/$$corner.spef > $(CHECKS)/bad/engine_spef/$$corner.spef || rm -f $(CHECKS)/bad/engine_spef/$$corner.spef; \
	done
	$(call fails,bad_flat_timing_engine_net,env MODE=func $(SIGNOFF_NETLISTS) KIT_LIB_DIR=$(BUILD)/kit \
	  RESULT=$(CHECKS)/bad/flat_engine_net.txt TOP_SPEF_DIR=$(word 1,$(SPEF_DIRS)) ENGINE_SPEF_DIR=$(CHECKS)/bad/engine_spef \
	  $(FLAT_STA),FAIL: 4 drivers at slow have no parasitics)
	@mkdir -p $(CHECKS)/bad
	$(PYTHON) tests/cases/antenna_case.py $(CHECKS)/bad/antenna_case.gds
	$(call fails,bad_antennas_case,$(ANTENNA_CHECK) --gds $(CHECKS)/bad/antenna_case.gds --top antenna_case \
	  --out $(CHECKS)/bad/antennas,over 303.8 on Metal4)
	$(call fails,bad_targets_long_chain,$(OPENROAD) -python -exit scripts/check_targets.py --engine-db $(ENGINE_DB) \
	  --top-db $(TOP_DB) --top-chains $(CHECKS)/bad/scan_chains_top_long.txt --engine-chains $(ENGINE_CHAINS) \
	  --flat-timing $(CHECKS)/flat_timing --bist $(CHECKS)/bist/bist_clean.log,^FAIL +chains )

# Bad input for the chain checks: the top's own chain list with chain 7 claimed 20 flops longer
$(CHECKS)/bad/scan_chains_top_long.txt: $(TOP_CHAINS)
	@mkdir -p $(@D)
	awk '$$1 == "chain" && $$2 == "7" { sub(/length [0-9]+/, "length " ($$4 + 20)) } { print }' $< > $@

# Bad netlist for the chain tracer: the small test netlist with the top segment's second scan input tied low
$(CHECKS)/bad/chain_order_cut.v: tests/cases/chain_order_top.v
	@mkdir -p $(@D)
	sed "s/\.SCD(top_first_n)/.SCD(1'b0)/" $< > $@

# The same netlist with its spare flop renamed out of the spares, and with the spare clocked by core_clk
$(CHECKS)/bad/chain_order_stray.v: tests/cases/chain_order_top.v
	@mkdir -p $(@D)
	sed 's/spare_g00_flop_0/extra_g00_flop_0/' $< > $@
$(CHECKS)/bad/chain_order_spare_clock.v: tests/cases/chain_order_top.v
	@mkdir -p $(@D)
	sed 's/\.CLK(spare_g00_low_net_0)/.CLK(clock_buffered)/' $< > $@

# Bad descriptions for the scan and BIST simulations: chain 7 one flop short (its last flop listed as unchained),
# chain 7 with each pair of neighbouring flops swapped, the fail bits of u_engine3/u_even and u_engine3/u_odd
# swapped, and the run's wait cut to a third
$(CHECKS)/bad/scan_chains_short.txt: $(TEST_CHAINS)
	@mkdir -p $(@D)
	awk '$$1 == "chain" { inside = ($$2 == 7); if (inside) sub(/length [0-9]+/, "length " ($$8 - 1)) } \
	  inside && $$1 == "flop" { if (held != "") print held; held = $$0; next } \
	  inside && held != "" && $$1 != "end" { print held; held = "" } \
	  $$1 == "end" && inside { split(held, flop, " "); moved = flop[3] " " flop[4] " " flop[5] " " flop[6]; held = ""; inside = 0 } \
	  { print } END { print "unchained " moved " listed on no chain by mistake" }' $< > $@
$(CHECKS)/bad/scan_chains_order.txt: $(TEST_CHAINS)
	@mkdir -p $(@D)
	awk '$$1 == "chain" { inside = ($$2 == 7) } \
	  inside && $$1 == "flop" && held == "" { held = $$0; next } \
	  inside && $$1 == "flop" { first = held; sub(/^flop [0-9]+ /, "", first); second = $$0; sub(/^flop [0-9]+ /, "", second); \
	    split(held, position, " "); print "flop " position[2] " " second; print "flop " $$2 " " first; held = ""; next } \
	  $$1 == "end" && held != "" { print held; held = "" } { print }' $< > $@
$(CHECKS)/bad/bist_swapped.txt: $(TEST_BIST)
	@mkdir -p $(@D)
	awk '$$1 == "status" && $$4 == "u_engine3/u_even" { $$4 = "u_engine3/u_odd"; print; next } \
	  $$1 == "status" && $$4 == "u_engine3/u_odd" { $$4 = "u_engine3/u_even" } { print }' $< > $@
$(CHECKS)/bad/bist_slow.txt: $(TEST_BIST)
	@mkdir -p $(@D)
	awk '$$1 == "run_limit" { $$2 = int($$2 / 3) } $$1 == "step" && $$2 == "wait" { $$4 = int($$4 / 3) } { print }' $< > $@

checks-summary:
	@passed=$$(grep -c '^PASS' $(CHECKS)/results.txt || true); failed=$$(grep -c '^FAIL' $(CHECKS)/results.txt || true); \
	  estimated=$$(grep -c '^ESTIMATED' $(CHECKS)/results.txt || true); \
	  if [ "$$estimated" -gt 0 ]; then echo "checks: $$estimated estimated without parasitics, neither passed nor failed"; fi; \
	  echo "checks: $$passed passed, $$failed failed"; [ "$$failed" -eq 0 ]

# Mean clock arrival at the port registers of the top, the reference of every port budget, one session a
# corner. The inputs are named by absolute path, so that no layout stage or view is rebuilt for it.
ARRIVAL_BUILD := $(abspath $(RELEASE))
ARRIVAL_INPUTS := scripts/port_arrival.tcl $(SDC_plaice_top) $(ARRIVAL_BUILD)/plaice_top/final.v \
  $(foreach corner,slow fast,$(ARRIVAL_BUILD)/plaice_top/final_$(corner).spef \
  $(ARRIVAL_BUILD)/plaice_engine/views/plaice_engine_$(corner).lib)
ARRIVAL_RUN = BUILD=$(RELEASE) SDC=$(SDC_plaice_top) $(OPENROAD) -exit -no_init -threads 2 scripts/port_arrival.tcl

.PHONY: port-arrival port-arrival-test
port-arrival: $(CHECKS)/port_arrival.txt
$(CHECKS)/port_arrival.txt: $(ARRIVAL_INPUTS)
	@mkdir -p $(CHECKS)/logs
	@rm -f $@
	for corner in slow fast; do \
	  CORNER=$$corner RESULT=$(CHECKS)/port_arrival_$$corner.txt $(ARRIVAL_RUN) \
	    > $(CHECKS)/logs/port_arrival_$$corner.log 2>&1 || { tail -3 $(CHECKS)/logs/port_arrival_$$corner.log; exit 1; }; \
	done
	cat $(CHECKS)/port_arrival_slow.txt $(CHECKS)/port_arrival_fast.txt > $@

# Bad input: the slow corner without its parasitics, which the script must refuse
port-arrival-test:
	@mkdir -p $(CHECKS)/bad $(CHECKS)/logs
	@if CORNER=slow SPEF=$(CHECKS)/bad/no_such.spef RESULT=$(CHECKS)/bad/port_arrival.txt $(ARRIVAL_RUN) \
	    > $(CHECKS)/logs/port_arrival_bad.log 2>&1; then \
	  echo "port-arrival-test: FAIL, a missing SPEF passed"; exit 1; \
	elif ! grep -q 'port_arrival: FAIL: missing file $(CHECKS)/bad/no_such.spef' $(CHECKS)/logs/port_arrival_bad.log; then \
	  echo "port-arrival-test: FAIL, the script failed for another reason"; tail -3 $(CHECKS)/logs/port_arrival_bad.log; exit 1; \
	fi
	@echo "port-arrival-test: PASS, a missing SPEF is refused"
