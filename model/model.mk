# Murphi models of the frame ordering, checked with rumur.
# Run from the repository root: make -f model/model.mk model

MODEL_BUILD := build/model
MODEL_RUMUR := rumur --deadlock-detection stuck --threads 2
MODEL_CC := cc -O2 -mcx16
MODEL_MODELS := ordering release_pipeline

# spec-as-written variants; each must fail with the counterexample in doc/ordering.rst
MODEL_FAILING := ordering_no_recheck ordering_no_fallback release_pipeline_unchecked_early release_pipeline_held_early
ordering_no_recheck_FROM := ordering
ordering_no_recheck_SET := RECHECK_ON_ADMIT=false
ordering_no_fallback_FROM := ordering
ordering_no_fallback_SET := OWN_TERMINAL_FALLBACK=false TIMEOUT_ON=false
release_pipeline_unchecked_early_FROM := release_pipeline
release_pipeline_unchecked_early_SET := CHECK_BEFORE_EARLY=false
release_pipeline_held_early_FROM := release_pipeline
release_pipeline_held_early_SET := HOLD_EARLY=true

.PHONY: model model-counterexamples model-selftest

model: $(MODEL_MODELS:%=$(MODEL_BUILD)/%.log)

model-counterexamples: $(MODEL_FAILING:%=$(MODEL_BUILD)/%.log)

model-selftest:
	python3 model/plaice_model.py selftest

$(MODEL_BUILD)/%.c: model/%.m
	@mkdir -p $(MODEL_BUILD)
	$(MODEL_RUMUR) $< --output $@

$(MODEL_BUILD)/%: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_MODELS:%=$(MODEL_BUILD)/%.log): $(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%
	./$< > $@.tmp 2>&1 || (tail -n 40 $@.tmp; exit 1)
	grep -E "No error found|states, " $@.tmp
	mv $@.tmp $@

# variant sources: constants set with sed, then the same build
define MODEL_VARIANT
$(MODEL_BUILD)/$(1).m: model/$($(1)_FROM).m
	@mkdir -p $(MODEL_BUILD)
	sed -E $(foreach s,$($(1)_SET),-e 's/^  $(firstword $(subst =, ,$(s))): [a-z0-9]+;/  $(firstword $(subst =, ,$(s))): $(lastword $(subst =, ,$(s)));/') $$< > $$@

$(MODEL_BUILD)/$(1).c: $(MODEL_BUILD)/$(1).m
	$(MODEL_RUMUR) $$< --output $$@

$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	! ./$$< > $$@.tmp 2>&1
	grep -E -m 1 "Assertion failed|invariant .* failed|deadlock" $$@.tmp
	mv $$@.tmp $$@
endef
$(foreach v,$(MODEL_FAILING),$(eval $(call MODEL_VARIANT,$(v))))
