# ==============================================================================
# Makefile
# Unbounded proofs of the RTL invariants
# ==============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

BUILD   ?= ../../build/proofs
RTL     ?= ../../rtl
LIMIT   ?= 2400
SBY     ?= sby

PROOFS  := input_stripe input_stripe_reads input_first_beat disparity_first_beat splat_first_line splat_read_data readout_first_line holefill_background held_reset fabric_epoch params_hold stripe_params disparity_line_start

STAGE   := $(BUILD)/src

.PHONY: all clean FORCE

all: $(PROOFS:%=$(BUILD)/%.result)
	@cat $^

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

# The SystemVerilog reader of the proofs takes no concurrent assertion, so each
# RTL file is copied with its assertion statements removed. The checker of
# each proof restates them with immediate assertions and explicit past values.
$(STAGE)/rtl/%.sv: $(RTL)/%.sv FORCE | $(STAGE)/rtl
	@sed '/: assert property (/,/^ *);/d' $< > $@.tmp
	@! grep -n 'assert property' $@.tmp
	@mv $@.tmp $@

$(STAGE)/%: % | $(STAGE)
	@cp $< $@

$(STAGE)/rtl.f: ../../design.json | $(STAGE)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $< > $@

RTL_FILES := $(notdir $(wildcard $(RTL)/*.sv))
SUPPORT   := $(wildcard *.sv *.v *.sby)

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# A proof passes only when the solver ends with PASS within LIMIT seconds.
$(BUILD)/%.result: $(SUPPORT:%=$(STAGE)/%) $(STAGE)/rtl.f $(RTL_FILES:%=$(STAGE)/rtl/%) FORCE
	start=$$(date +%s); \
	status=0; ( cd $(STAGE) && timeout $(LIMIT) $(SBY) -f -d ../$* $*.sby > ../$*.log 2>&1 ) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -q 'DONE (PASS' $(BUILD)/$*.log; then \
	  echo "PASS $* $${seconds} s" > $@; \
	else \
	  tail -30 $(BUILD)/$*.log; echo "FAIL $* $${seconds} s (exit $$status)"; rm -f $@; exit 1; \
	fi

$(STAGE) $(STAGE)/rtl:
	mkdir -p $@

clean:
	rm -rf $(BUILD)

FORCE:
