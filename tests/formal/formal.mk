# Model checks of the top's mutant survivors, from the repository root:
#   make -f tests/formal/formal.mk survivors

FORMAL_BUILD ?= build/formal
YOSYS ?= yosys
SBY ?= sby
PYTHON ?= python3

ENGINE_RTL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/engine/*.sv))
TOP_RTL := $(ENGINE_RTL) $(sort $(wildcard rtl/top/*.sv))
GATE_MODEL := tests/models/sg13g2_slgcp_1.v

MITERS := drain_access_valid top_frames_in_held alpha_slot_clock
PROPERTIES := decoder_done load_complete
BAD_MITERS := drain_dr_valid
BAD_PROPERTIES := load_never

# drain access_valid without reset, in the drain alone
drain_access_valid_TOP := plaice_drain
drain_access_valid_RTL := rtl/common/plaice_clock_gate.sv rtl/engine/plaice_drain.sv
drain_access_valid_FILE := rtl/engine/plaice_drain.sv
drain_access_valid_SED := tests/formal/drain_access_valid.sed
drain_access_valid_TIE := scan_en
drain_access_valid_UNGATE := 1

# ingress_block stuck at 0 in frames_in_held, at the top. The engines, the register port's and
# TAP's clock domains, the register block and the March C- sequencers are cut out, and the frame
# table's gated flops become flops with an enable, so one clock remains.
top_frames_in_held_TOP := plaice_top
top_frames_in_held_RTL := $(TOP_RTL)
top_frames_in_held_FILE := rtl/top/plaice_top.sv
top_frames_in_held_SED := tests/formal/top_frames_in_held.sed
top_frames_in_held_CUT := plaice_engine plaice_tap plaice_regs_host plaice_regs plaice_march
top_frames_in_held_TIE := scan_en u_tap.test_mode
top_frames_in_held_UNGATE := 1

# Inverted clock at the alpha buffer's last slot, in the decoder. The falling edge needs the
# model with the clock as data, and the gates' latches from their model.
alpha_slot_clock_TOP := plaice_decoder
alpha_slot_clock_RTL := $(ENGINE_RTL)
alpha_slot_clock_FILE := rtl/engine/plaice_window_buffer.sv
alpha_slot_clock_SED := tests/formal/alpha_slot_clock.sed
alpha_slot_clock_MODELS := $(GATE_MODEL)
alpha_slot_clock_TIE := scan_en

# Bad input: dr_valid reset to 1
drain_dr_valid_TOP := plaice_drain
drain_dr_valid_RTL := rtl/common/plaice_clock_gate.sv rtl/engine/plaice_drain.sv
drain_dr_valid_FILE := rtl/engine/plaice_drain.sv
drain_dr_valid_SED := tests/cases/formal_drain_dr_valid.sed
drain_dr_valid_TIE := scan_en
drain_dr_valid_UNGATE := 1

# frame_length is read only at the decoder's done, which these two properties place after a
# grant since the last reset (the verification page, Mutants). The miter of frame_length without
# its reset belonged to release 1.2's draw; release 2.0 keeps frame_length behind a clock gate
# with its reset, and its draw holds no such mutant.
decoder_done_HARNESS := tests/formal/decoder_done.sv
load_complete_HARNESS := tests/formal/load_complete.sv
load_complete_UNGATE := 1
load_never_HARNESS := tests/cases/formal_load_never.sv
load_never_UNGATE := 1

.PHONY: survivors survivors-bad
.SECONDARY:

survivors: $(addsuffix /result.txt,$(addprefix $(FORMAL_BUILD)/,$(MITERS) $(PROPERTIES))) survivors-bad
	@cat $(addsuffix /result.txt,$(addprefix $(FORMAL_BUILD)/,$(MITERS) $(PROPERTIES)))
	@! grep -qv '^PASS ' $(addsuffix /result.txt,$(addprefix $(FORMAL_BUILD)/,$(MITERS) $(PROPERTIES)))

# Each bad input must give a counterexample
survivors-bad: $(addsuffix /result.txt,$(addprefix $(FORMAL_BUILD)/,$(BAD_MITERS) $(BAD_PROPERTIES)))
	@for result in $^; do \
	  if grep -q '^FAIL ' $$result; then echo "PASS $$(cut -d' ' -f2 $$result) (bad input, counterexample found)"; \
	  else echo "FAIL $$(cut -d' ' -f2 $$result): the bad input gave no counterexample"; exit 1; fi; \
	done

$(addsuffix /model.il,$(addprefix $(FORMAL_BUILD)/,$(MITERS) $(BAD_MITERS))): $(FORMAL_BUILD)/%/model.il: tests/formal/survivor.tcl tests/formal/ungate.py
	@mkdir -p $(@D)
	sed -f $($*_SED) $($*_FILE) > $(@D)/$(notdir $($*_FILE))
	! cmp -s $($*_FILE) $(@D)/$(notdir $($*_FILE))
	SURVIVOR_TOP=$($*_TOP) SURVIVOR_RTL="$($*_RTL)" SURVIVOR_MUTANT=$(@D)/$(notdir $($*_FILE)) \
	  SURVIVOR_MODELS="$($*_MODELS)" SURVIVOR_CUT="$($*_CUT)" SURVIVOR_TIE="$($*_TIE)" \
	  SURVIVOR_UNGATE="$($*_UNGATE)" SURVIVOR_OUT=$@ \
	  $(YOSYS) -q -l $(@D)/model.log -c tests/formal/survivor.tcl > /dev/null

$(addsuffix /model.il,$(addprefix $(FORMAL_BUILD)/,$(PROPERTIES) $(BAD_PROPERTIES))): $(FORMAL_BUILD)/%/model.il: tests/formal/lemma.tcl
	@mkdir -p $(@D)
	LEMMA_TOP=$(basename $(notdir $($*_HARNESS))) LEMMA_RTL="$(ENGINE_RTL)" LEMMA_HARNESS=$($*_HARNESS) LEMMA_OUT=$@ \
	  LEMMA_UNGATE=$($*_UNGATE) \
	  $(YOSYS) -q -l $(@D)/model.log -c tests/formal/lemma.tcl > /dev/null

# A miter passes when no input sequence from zeros tells the two copies apart at the level's
# ports or at a cut instance's pins. sby's status gives the result, and a time-out or an error
# is no pass.
$(FORMAL_BUILD)/%/result.txt: $(FORMAL_BUILD)/%/model.il tests/formal/check.sby
	sed -e 's/@MULTICLOCK@/$(if $($*_MODELS),on,off)/' \
	  -e 's/@TOP@/$(if $($*_HARNESS),$(basename $(notdir $($*_HARNESS))),miter)/' tests/formal/check.sby > $(@D)/check.sby
	cd $(@D) && $(SBY) -f check.sby > sby.log 2>&1; status=$$?; \
	  case $$status in 0) verdict=PASS;; 2) verdict=FAIL;; *) verdict=UNDECIDED;; esac; \
	  echo "$$verdict $* (sby status $$status, $$(grep -o 'Elapsed clock time.*' sby.log | tail -1))" > result.txt
	@cat $@
