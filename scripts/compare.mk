# Port comparison of an RTL tree against release 1.2's, cycle by cycle over every testbench run

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
BUILD ?= build
PYTHON ?= python3
COMPARE := $(BUILD)/compare
COMPARE_JOBS ?= 4
COMPARE_RTL ?= rtl
COMPARE_OUT ?= $(COMPARE)/ports
# The reference is release 1.2's RTL with the TAP's falling-edge updates and the register port's host reset
# handed over between its clocks. The TAP then starts a BIST run half a tck period earlier, which moves the
# ports' cycles in the runs that start one, while the power changes must move none.
COMPARE_REFERENCE_PATCH ?= tests/cases/reference_mends.patch
# Both targets share the release's bench, so they must not run at the same time
COMPARE_PORTS := $(PYTHON) scripts/compare_ports.py -j $(COMPARE_JOBS) --release-dir $(COMPARE)/release_1_2 \
  --old-patch $(COMPARE_REFERENCE_PATCH)

.PHONY: compare-ports compare-ports-test

compare-ports:
	mkdir -p $(COMPARE)
	$(COMPARE_PORTS) --new-rtl $(COMPARE_RTL) --out $(COMPARE_OUT) 2>&1 | tee $(COMPARE_OUT).log

# The patched tree delays out_last by a cycle. The test passes only if the comparison runs to its end,
# reports a port mismatch (status 1, not 2) and names out_last, and no other output, as the first mismatch.
compare-ports-test:
	rm -rf $(COMPARE)/late_output
	mkdir -p $(COMPARE)/late_output
	cp -r $(COMPARE_RTL) $(COMPARE)/late_output/rtl
	patch -p1 -d $(COMPARE)/late_output < tests/cases/compare_late_output.patch
	status=0; $(COMPARE_PORTS) --new-rtl $(COMPARE)/late_output/rtl --out $(COMPARE)/late_output/runs \
	  > $(COMPARE)/late_output/compare.log 2>&1 || status=$$?; \
	cat $(COMPARE)/late_output/compare.log; \
	if [ $$status -ne 1 ]; then echo "compare-ports-test: FAIL, the comparison ended with status $$status, not 1"; exit 1; fi; \
	if ! grep -q 'first mismatch .*, out_last (output)' $(COMPARE)/late_output/compare.log; then \
	  echo "compare-ports-test: FAIL, no run names out_last"; exit 1; fi; \
	if grep 'first mismatch .*(output)' $(COMPARE)/late_output/compare.log | grep -qv ', out_last (output)'; then \
	  echo "compare-ports-test: FAIL, a run names another output first"; exit 1; fi; \
	echo "compare-ports-test: PASS, the late out_last was refused"
