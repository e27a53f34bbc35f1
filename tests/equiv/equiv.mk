# Equivalence of the changed RTL units against release 1.2, from the repository root:
#   make -f tests/equiv/equiv.mk equiv-units equiv-units-test

EQUIV_BUILD ?= build/equiv
EQUIV_RTL ?= rtl
EQUIV_BASE ?= v1.2
EQUIV_JOBS ?= 4
EQUIV_TIMEOUT ?= 300
EQUIV_PATCH ?= tests/cases/equiv_wrong_enable.patch
PYTHON ?= python3

EQUIV_OLD := $(EQUIV_BUILD)/v1_2
# Release 1.2 with the TAP's falling-edge updates and the register port's host reset handed over between its
# clocks, which change more than gates and enables
EQUIV_BASE_PATCH ?= tests/cases/reference_mends.patch

.PHONY: equiv-units equiv-units-test equiv-base

# Release 1.2 as tagged, laid anew on each run
equiv-base:
	@git rev-parse -q --verify '$(EQUIV_BASE)^{commit}' > /dev/null || { echo "FAIL: no tag $(EQUIV_BASE)"; exit 1; }
	rm -rf $(EQUIV_OLD)
	mkdir -p $(EQUIV_OLD)
	git archive $(EQUIV_BASE) rtl | tar -x -C $(EQUIV_OLD)
	patch --batch -s -p1 -d $(EQUIV_OLD) < $(EQUIV_BASE_PATCH)

equiv-units: equiv-base
	$(PYTHON) tests/equiv/units.py --old $(EQUIV_OLD)/rtl --new $(EQUIV_RTL) --out $(EQUIV_BUILD)/units \
	  --jobs $(EQUIV_JOBS) --timeout $(EQUIV_TIMEOUT)

# Bad input: one gated bank with a wrong enable must give FAILED on that unit alone
equiv-units-test: equiv-base
	rm -rf $(EQUIV_BUILD)/wrong_enable
	mkdir -p $(EQUIV_BUILD)/wrong_enable
	cp -r $(EQUIV_RTL) $(EQUIV_BUILD)/wrong_enable/rtl
	patch --batch -s -d $(EQUIV_BUILD)/wrong_enable -p1 < $(EQUIV_PATCH)
	$(PYTHON) tests/equiv/units.py --old $(EQUIV_OLD)/rtl --new $(EQUIV_BUILD)/wrong_enable/rtl \
	  --against $(EQUIV_RTL) --expect-failure --out $(EQUIV_BUILD)/wrong_enable/units \
	  --jobs $(EQUIV_JOBS) --timeout $(EQUIV_TIMEOUT)
