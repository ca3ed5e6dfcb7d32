# =============================================================================
# Makefile
# Build of the flat block from RTL to GDS
# =============================================================================

SHELL         := /bin/bash
.SHELLFLAGS   := -eo pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk
include flow/config.mk

OPENROAD       = openroad -exit -no_init -no_splash -threads $(NUM_CORES)
KLAYOUT        = klayout
SIGNOFF        = signoff

RESULTS        = build/dibr
KIT            = $(RESULTS)/kit

ifeq ($(origin RTL_FILES),undefined)
RTL_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export RTL_FILES

export SRAM_LIB_FILES    = $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro).lib)
export SRAM_LEF_FILES    = $(foreach macro,$(SRAM_MACROS),$(KIT)/$(macro).lef)
export SYNTH_DIR         = $(RESULTS)/synth
export SYNTH_NETLIST     = $(SYNTH_DIR)/$(DESIGN_NAME).v
export RESULTS

FLOORPLAN_SCRIPTS = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl
MODE_SDC          = constraints/func.sdc constraints/shift.sdc
STAGE_SCRIPTS     = flow/corners.tcl flow/metrics.tcl
SCAN_SETTINGS     = SCAN_CHAINS SCAN_RING_CHAINS SCAN_STRIP_HEIGHT SCAN_PORT_BUFFER SLEW_MARGIN SCAN_GROUP_BY_GATE
KIT_VIEWS         = $(SLOW_LIB_FILES) $(SRAM_LIB_FILES) $(TECH_LEF) $(SC_LEF) $(SRAM_LEF_FILES)
LAYOUT_INPUTS     = flow/config.mk flow/libraries.tcl tools/tools.mk $(KIT_VIEWS)
SYNTH_SETTINGS    = DESIGN_NAME RTL_FILES DONT_USE_CELLS SYNTH_RESET_INPUTS SYNTH_KEEP_MODULES

# Revision B takes its own settings on top, and every stage hashes them
REVISION         ?=
REVISION_INPUTS   =
ifeq ($(REVISION),b)
include flow/revision_b.mk
endif
LAYOUT_INPUTS    += $(REVISION_INPUTS)

.PHONY: synth floorplan place scan cts route final gds report picture model bench early \
        check-floorplan kit-update-report signoff signoff-frozen ci clean prove FORCE

synth:     $(SYNTH_NETLIST)
floorplan: $(RESULTS)/floorplan/$(DESIGN_NAME).odb
place:     $(RESULTS)/place/$(DESIGN_NAME).odb
scan:      $(RESULTS)/scan/$(DESIGN_NAME).odb
cts:       $(RESULTS)/cts/$(DESIGN_NAME).odb
route:     $(RESULTS)/route/$(DESIGN_NAME).odb
final:     $(RESULTS)/final/$(DESIGN_NAME).odb
gds:       $(RESULTS)/final/$(DESIGN_NAME).gds
report:    $(RESULTS)/place/timing.rpt
picture:   $(RESULTS)/place/$(DESIGN_NAME).png $(RESULTS)/final/$(DESIGN_NAME).png

# -----------------------------------------------------------------------------
# Stage inputs by content
# -----------------------------------------------------------------------------

# Each stage depends on a list of its inputs' checksums and settings, which
# is rewritten only when one of them changes. A stage is then redone when
# the content of an input changes, and never for a new date alone. The list
# is written to a file named by the shell's process, since two makes (CI runs
# the ECO beside the checks) may write the same list at once.
define inputs_sum
	@mkdir -p $(@D); new=$@.new.$$$$; \
	{ sha256sum $(filter-out FORCE,$^); $(foreach name,$(SETTINGS),echo '$(name)=$($(name))';) } > $$new && \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

$(SYNTH_DIR)/inputs.sha256: SETTINGS = $(SYNTH_SETTINGS)
$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(KIT_VIEWS) $(REVISION_INPUTS) FORCE
	$(inputs_sum)

$(RESULTS)/floorplan/inputs.sha256: $(SYNTH_NETLIST) $(FLOORPLAN_SCRIPTS) $(PIN_ORDER_CFG) $(PIN_PLACEMENT_LEF) $(SYNTH_SDC) $(LAYOUT_INPUTS) FORCE
	$(inputs_sum)

$(RESULTS)/place/inputs.sha256: $(RESULTS)/floorplan/$(DESIGN_NAME).odb flow/place.tcl $(SYNTH_SDC) $(LAYOUT_INPUTS) FORCE
	$(inputs_sum)

$(RESULTS)/place/report.sha256: $(RESULTS)/place/$(DESIGN_NAME).odb flow/report.tcl $(SYNTH_SDC) $(LAYOUT_INPUTS) FORCE
	$(inputs_sum)

$(RESULTS)/scan/inputs.sha256: private SETTINGS = $(SCAN_SETTINGS)
$(RESULTS)/scan/inputs.sha256: $(RESULTS)/place/$(DESIGN_NAME).odb flow/scan_stitch.tcl $(SYNTH_SDC) $(LAYOUT_INPUTS) FORCE
	$(inputs_sum)

$(RESULTS)/cts/inputs.sha256: $(RESULTS)/scan/$(DESIGN_NAME).odb flow/cts.tcl $(STAGE_SCRIPTS) $(MODE_SDC) $(LAYOUT_INPUTS) $(FAST_LIB_FILES) FORCE
	$(inputs_sum)

$(RESULTS)/route/inputs.sha256: $(RESULTS)/cts/$(DESIGN_NAME).odb flow/route.tcl $(STAGE_SCRIPTS) $(CLOCK_TRUNK_TCL) $(CLOCK_REPAIR_TCL) $(POST_DETAIL_ROUTE_TCL) $(MODE_SDC) $(LAYOUT_INPUTS) $(FAST_LIB_FILES) FORCE
	$(inputs_sum)

CLOSURE_SPEF = $(RESULTS)/closure/$(DESIGN_NAME)_route_max.spef $(RESULTS)/closure/$(DESIGN_NAME)_route_min.spef

$(RESULTS)/closure/inputs.sha256: $(RESULTS)/route/$(DESIGN_NAME).odb $(CLOSURE_SPEF) flow/closure.tcl $(STAGE_SCRIPTS) \
                                  $(MODE_SDC) $(LAYOUT_INPUTS) $(FAST_LIB_FILES) FORCE
	$(inputs_sum)

$(RESULTS)/final/inputs.sha256: $(RESULTS)/$(FINAL_INPUT_STAGE)/$(DESIGN_NAME).odb flow/final.tcl $(STAGE_SCRIPTS) $(MODE_SDC) $(LAYOUT_INPUTS) $(FAST_LIB_FILES) FORCE
	$(inputs_sum)

# -----------------------------------------------------------------------------
# Kit views
# -----------------------------------------------------------------------------

# The SRAM Liberty limits address and mask slew to 0.04 ns, which no cell
# meets. The copy drops that limit, and the SDC's max transition holds the
# pins instead.
$(KIT)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The SRAM LEFs state no gate area, so antenna checks would take every net
# into a macro as safe. The copy gives each input pin a nominal one.
$(KIT)/%.lef: $(SRAM_DIR)/lef/%.lef flow/config.mk
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;.*/&\n\1ANTENNAGATEAREA $(SRAM_PIN_GATE_AREA) ;/' $< > $@

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1

$(RESULTS)/floorplan/$(DESIGN_NAME).odb: $(RESULTS)/floorplan/inputs.sha256
	$(PNR_RUN) flow/floorplan.tcl > $(RESULTS)/floorplan/floorplan.log 2>&1

$(RESULTS)/place/$(DESIGN_NAME).odb: $(RESULTS)/place/inputs.sha256
	$(PNR_RUN) flow/place.tcl > $(RESULTS)/place/place.log 2>&1

$(RESULTS)/scan/$(DESIGN_NAME).odb: $(RESULTS)/scan/inputs.sha256
	$(PNR_RUN) flow/scan_stitch.tcl > $(RESULTS)/scan/scan.log 2>&1

$(RESULTS)/cts/$(DESIGN_NAME).odb: $(RESULTS)/cts/inputs.sha256
	$(PNR_RUN) flow/cts.tcl > $(RESULTS)/cts/cts.log 2>&1

$(RESULTS)/route/$(DESIGN_NAME).odb: $(RESULTS)/route/inputs.sha256
	$(PNR_RUN) flow/route.tcl > $(RESULTS)/route/route.log 2>&1

# Parasitics of the routed database by the open extractor, for the closure
# step, with the rules of each corner
define extract_route
$(RESULTS)/closure/$(DESIGN_NAME)_route_$(1).spef: $(RESULTS)/route/$(DESIGN_NAME).odb $(2) flow/extract.tcl
	@mkdir -p $$(@D)
	EXTRACT_DEF=$(RESULTS)/route/$(DESIGN_NAME).def EXTRACT_RULES=$(2) EXTRACT_SPEF=$$@ \
	  $(OPENROAD) flow/extract.tcl > $$(@:.spef=.log) 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $$(@:.spef=.log); rm -f $$@; exit 1; }
endef
$(eval $(call extract_route,max,$(RCX_RULES_MAX)))
$(eval $(call extract_route,min,$(RCX_RULES_MIN)))

$(RESULTS)/closure/$(DESIGN_NAME).odb: $(RESULTS)/closure/inputs.sha256
	$(PNR_RUN) flow/closure.tcl > $(RESULTS)/closure/closure.log 2>&1

$(RESULTS)/final/$(DESIGN_NAME).odb: $(RESULTS)/final/inputs.sha256
	$(PNR_RUN) flow/final.tcl > $(RESULTS)/final/final.log 2>&1

$(RESULTS)/final/$(DESIGN_NAME).gds: $(RESULTS)/final/$(DESIGN_NAME).odb scripts/merge_gds.py
	$(KLAYOUT) -zz -r scripts/merge_gds.py -rd def_file=$(RESULTS)/final/$(DESIGN_NAME).def -rd out=$@ \
	  > $(RESULTS)/final/gds.log 2>&1

$(RESULTS)/place/timing.rpt: $(RESULTS)/place/report.sha256
	$(PNR_RUN) flow/report.tcl > $(RESULTS)/place/report.log 2>&1

$(RESULTS)/%/$(DESIGN_NAME).png: $(RESULTS)/%/$(DESIGN_NAME).odb flow/picture.tcl
	PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl > $(RESULTS)/$*/picture.log 2>&1

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

check-floorplan: $(RESULTS)/place/$(DESIGN_NAME).odb
	CHECK_DEF=$(RESULTS)/place/$(DESIGN_NAME).def $(OPENROAD) scripts/check_floorplan.tcl \
	  2>&1 | tee $(RESULTS)/place/check_floorplan.log

early: $(RESULTS)/place/$(DESIGN_NAME).odb
	$(SIGNOFF) run signoff/dibr.toml --early $(RESULTS)/place/$(DESIGN_NAME).def

bench:
	$(SIGNOFF) run signoff/dibr.toml --only lock,design,bench

# Banned cells and timing of the final database under the kit update
KIT_UPDATE_DIR = build/kit_update
export KIT_UPDATE_DIR

$(KIT_UPDATE_DIR)/banned_cells.txt: scripts/kit_update.tcl
	tclsh scripts/kit_update.tcl $(KIT_UPDATE_DIR)

kit-update-report: $(RESULTS)/final/$(DESIGN_NAME).odb $(KIT_UPDATE_DIR)/banned_cells.txt flow/kit_update_report.tcl
	mkdir -p $(RESULTS)/kit_update
	$(PNR_RUN) flow/kit_update_report.tcl > $(RESULTS)/kit_update/report.log 2>&1

# Whole sign-off of the three layouts and the project's own checks
signoff: signoff-frozen signoff-eco signoff-revb

# SIGNOFF_FLAGS takes --record or --release for a recorded run.
SIGNOFF_FLAGS ?=
OWN_CHECKS     = checks unit check-floorplan kit-update-report reset-paths clock-report run-summary

signoff-frozen: gds $(OWN_CHECKS)
	$(SIGNOFF) run signoff/dibr.toml -j $(NUM_CORES) $(SIGNOFF_FLAGS)

ci:
	scripts/ci.sh

model:
	$(MAKE) -C formal

# Unbounded proofs of the RTL invariants, outside CI
PROVE_BUILD ?= $(CURDIR)/build/proofs

prove:
	$(MAKE) -C formal/proofs BUILD=$(PROVE_BUILD)

clean:
	rm -rf $(RESULTS)

# Kit-update ECO
include tools/eco.mk
include flow/eco.mk

# Revision B on the updated kit
# The revision is built at a fixed thread count, since the stages give the
# same layout again only at the same count.
REVB_RESULTS ?= build/dibr_revb
REVB_CORES   ?= 8
REVB_MAKE     = $(MAKE) --no-print-directory REVISION=b RESULTS=$(REVB_RESULTS) NUM_CORES=$(REVB_CORES)

.PHONY: revb revb-checks revb-breakdown signoff-revb

revb: $(KIT_UPDATE_DIR)/banned_cells.txt
	$(REVB_MAKE) gds picture final-timing $(REVB_RESULTS)/design.json

revb-checks: revb
	$(REVB_MAKE) checks check-floorplan reset-paths clock-report run-summary EQUIV_STAGE=final

# Reads a sign-off run of the revision with its placement and power checks
# at least, in build/signoff/dibr_revb unless REVB_SIGNOFF names another
REVB_SIGNOFF ?= build/signoff/$(DESIGN_NAME)_revb

revb-breakdown:
	$(REVB_MAKE) breakdown BREAKDOWN_SIGNOFF=$(REVB_SIGNOFF) BREAKDOWN_CONFIG=signoff/$(DESIGN_NAME)_revb.toml \
	  BREAKDOWN_RECORD=

signoff-revb: revb-checks revb-handoff revb-lef-compare
	$(SIGNOFF) run signoff/dibr_revb.toml -j $(NUM_CORES) -D results=$(REVB_RESULTS) -D eco=$(ECO_RESULTS) \
	  -D kit_update=$(KIT_UPDATE_DIR) $(SIGNOFF_FLAGS)

# Views for the chip top
include flow/handoff.mk

# Checks of the project's own
include scripts/checks.mk
include tools/checks.mk
