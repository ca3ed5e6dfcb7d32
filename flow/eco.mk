# =============================================================================
# eco.mk
# Kit-update ECO on the frozen routed database
# =============================================================================

FROZEN_RESULTS ?= build/dibr
ECO_RESULTS    ?= build/dibr_eco

ECO_KIT            = $(FROZEN_RESULTS)/kit
ECO_SRAM_LIB_FILES = $(foreach macro,$(SRAM_MACROS),$(ECO_KIT)/$(macro).lib)
ECO_SRAM_LEF_FILES = $(foreach macro,$(SRAM_MACROS),$(ECO_KIT)/$(macro).lef)
ECO_FROZEN_ODB     = $(FROZEN_RESULTS)/final/$(DESIGN_NAME).odb
ECO_FINAL          = $(ECO_RESULTS)/final/$(DESIGN_NAME)

KIT_UPDATE_FILES   = $(addprefix $(KIT_UPDATE_DIR)/,banned_cells.txt dont_use.txt replacements.txt \
                       rules.openrcx.sky130A.max.calibre rules.openrcx.sky130A.min.calibre)
ECO_INPUTS         = flow/eco.tcl flow/delay_chain.tcl $(ECO_HOLD_REPAIR_TCL) tools/eco.mk $(STAGE_SCRIPTS) $(MODE_SDC) flow/config.mk tools/tools.mk \
                     $(SLOW_LIB_FILES) $(FAST_LIB_FILES) $(TECH_LEF) $(SC_LEF) \
                     $(ECO_SRAM_LIB_FILES) $(ECO_SRAM_LEF_FILES) $(KIT_UPDATE_FILES)
ECO_SETTINGS       = ECO_SETUP_SLACK_MARGIN ECO_HOLD_SLACK_MARGIN ECO_SLEW_MARGIN DROUTE_END_ITER

# Slew margin of the ECO's repairs, in percent of the limit. On the frozen
# database of R08 under the raised capacitance, sign-off's extraction read at
# most 1.22 times the slew of the flow's (median 1.00) at the pins above
# 0.41 ns, so a repair to 80% of the limit keeps sign-off under it. With the
# frozen flow's 45 the ECO of R09 rebuffered 673 nets that sign-off had
# within the limit, and lost setup slack on them.
ECO_SLEW_MARGIN    = 20

# Hold slack that the ECO's repair aims for, in place of the 0.05 ns of
# flow/config.mk (which the frozen stages hash, so it stays). With both
# corners loaded the flow reads the hold of the input ports about 0.04 ns
# above what one corner alone gives, as sign-off times it: on the first ECO
# with chained delay gates, sign-off read +0.020 ns at up_data[77], where
# the two-corner session read at least +0.069 ns. Repaired ends get that
# much more.
ECO_HOLD_SLACK_MARGIN = 0.10

# The routed repair of the ECO repairs hold only at ends that miss the aim.
# Without this it also pads ends that meet the aim narrowly. On the first
# frozen build of the RTL with the stream reset it added 1,237 hold buffers
# and resized 178 cells where no end missed, and the ECO changed 6.62% of the
# standard cells (5.24% with this setting).
ECO_HOLD_REPAIR_ARGS = -hold_missed_only

# The ECO runs on the frozen database's kit views, and its estimates,
# extraction and routed repair take the update's raised RC rules.
ECO_ENV = RESULTS=$(ECO_RESULTS) FROZEN_RESULTS=$(FROZEN_RESULTS) \
          SRAM_LIB_FILES="$(ECO_SRAM_LIB_FILES)" SRAM_LEF_FILES="$(ECO_SRAM_LEF_FILES)" \
          RCX_RULES_MAX=$(KIT_UPDATE_DIR)/rules.openrcx.sky130A.max.calibre \
          RCX_RULES_MIN=$(KIT_UPDATE_DIR)/rules.openrcx.sky130A.min.calibre \
          SETUP_SLACK_MARGIN=$(ECO_SETUP_SLACK_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_SLACK_MARGIN) \
          SLEW_MARGIN=$(ECO_SLEW_MARGIN) HOLD_REPAIR_ARGS="$(ECO_HOLD_REPAIR_ARGS)"

.PHONY: eco eco-counts signoff-eco

eco: $(ECO_FINAL).gds $(ECO_FINAL).png

# -----------------------------------------------------------------------------
# Kit update files
# -----------------------------------------------------------------------------

# Every file comes from the one run that writes banned_cells.txt.
$(filter-out %/banned_cells.txt,$(KIT_UPDATE_FILES)): $(KIT_UPDATE_DIR)/banned_cells.txt
	@test -f $@ || tclsh scripts/kit_update.tcl $(KIT_UPDATE_DIR)

# -----------------------------------------------------------------------------
# Steps
# -----------------------------------------------------------------------------

# Each step saves its database, so a change that bears only on a later step
# restarts there.
$(ECO_RESULTS)/swap/inputs.sha256: private SETTINGS = $(ECO_SETTINGS)
$(ECO_RESULTS)/swap/inputs.sha256: $(ECO_FROZEN_ODB) $(ECO_INPUTS) FORCE
	$(inputs_sum)

$(ECO_RESULTS)/route/inputs.sha256: private SETTINGS = $(ECO_SETTINGS) ANTENNA_RATIO_MARGIN DIODE_CELL ECO_HOLD_REPAIR_ARGS
$(ECO_RESULTS)/route/inputs.sha256: $(ECO_RESULTS)/swap/$(DESIGN_NAME).odb $(ECO_INPUTS) $(POST_DETAIL_ROUTE_TCL) FORCE
	$(inputs_sum)

$(ECO_RESULTS)/final/inputs.sha256: private SETTINGS = FILL_CELLS
$(ECO_RESULTS)/final/inputs.sha256: $(ECO_RESULTS)/route/$(DESIGN_NAME).odb $(ECO_INPUTS) FORCE
	$(inputs_sum)

$(ECO_RESULTS)/%/$(DESIGN_NAME).odb: $(ECO_RESULTS)/%/inputs.sha256
	$(ECO_ENV) ECO_STEP=$* $(PNR_RUN) flow/eco.tcl > $(ECO_RESULTS)/$*/eco.log 2>&1

$(ECO_FINAL).gds: $(ECO_FINAL).odb scripts/merge_gds.py
	SRAM_LEF_FILES="$(ECO_SRAM_LEF_FILES)" $(KLAYOUT) -zz -r scripts/merge_gds.py \
	  -rd def_file=$(ECO_FINAL).def -rd out=$@ > $(ECO_RESULTS)/final/gds.log 2>&1

$(ECO_FINAL).png: $(ECO_FINAL).odb flow/picture.tcl
	PICTURE_STAGE=final $(ECO_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl \
	  > $(ECO_RESULTS)/final/picture.log 2>&1

# -----------------------------------------------------------------------------
# Counts and sign-off
# -----------------------------------------------------------------------------

eco-counts: $(ECO_FINAL).odb $(ECO_FROZEN_ODB) $(KIT_UPDATE_DIR)/banned_cells.txt scripts/eco_counts.tcl
	tclsh scripts/eco_counts.tcl $(FROZEN_RESULTS)/final/$(DESIGN_NAME).def $(ECO_FINAL).def \
	  $(KIT_UPDATE_DIR)/banned_cells.txt $(ECO_CHANGE_LIMIT) 2>&1 | tee $(ECO_RESULTS)/eco_counts.txt

signoff-eco: eco eco-counts handoff-eco
	$(SIGNOFF) run signoff/dibr_eco.toml -j $(NUM_CORES) -D results=$(ECO_RESULTS) -D frozen=$(FROZEN_RESULTS) \
	  -D kit_update=$(KIT_UPDATE_DIR) -D handoff=$(HANDOFF_DIR) $(SIGNOFF_FLAGS)
