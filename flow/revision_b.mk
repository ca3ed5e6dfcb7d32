# =============================================================================
# revision_b.mk
# Flow settings of revision B on the updated kit
# =============================================================================

# Read by a make of its own with REVISION=b and RESULTS set to the
# revision's build folder. The frozen and ECO databases never read it.

KIT_UPDATE_DIR ?= build/kit_update

# -----------------------------------------------------------------------------
# Kit update
# -----------------------------------------------------------------------------

# The update's don't-use list holds the kit's own list and the banned cells,
# and binds synthesis and every repair.
export DONT_USE_CELLS := $(strip $(shell cat $(KIT_UPDATE_DIR)/dont_use.txt 2>/dev/null))
ifeq ($(DONT_USE_CELLS),)
$(error revision B needs $(KIT_UPDATE_DIR)/dont_use.txt, which scripts/kit_update.tcl writes)
endif

# Raised capacitance for estimates, clock-tree repair, routed repair and the
# final extraction
export RCX_RULES_MAX = $(KIT_UPDATE_DIR)/rules.openrcx.sky130A.max.calibre
export RCX_RULES_MIN = $(KIT_UPDATE_DIR)/rules.openrcx.sky130A.min.calibre

REVISION_INPUTS = flow/revision_b.mk $(KIT_UPDATE_DIR)/dont_use.txt $(RCX_RULES_MAX) $(RCX_RULES_MIN)

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

# The channel between the two z-buffer rows holds the banks' pin registers and
# the crossbar. On the RTL with the stream reset, global routing overflowed at
# its mouths in front of bank 1 (707 nets over 702 tracks), and the setup
# repair on the detoured routes (925 ends at -3.16 ns) left it unroutable.
# Set 1 lifted by 40 um widens the channel from 110 to 150 um.
export SET1_ROW_LIFT       = 40

# -----------------------------------------------------------------------------
# RTL
# -----------------------------------------------------------------------------

# The revision's own RTL files take the place of the frozen ones of the same
# name, and sign-off reads the design description with that list
REVISION_RTL := $(wildcard rtl/revision_b/*.sv)
RTL_FILES    := $(foreach file,$(RTL_FILES),$(or $(filter %/$(notdir $(file)),$(REVISION_RTL)),$(file)))
REVISION_DESIGN = $(RESULTS)/design.json

$(REVISION_DESIGN): design.json scripts/revision_design.py $(RTL_FILES)
	python3 scripts/revision_design.py design.json $@ $(RTL_FILES)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# High effort gives 2,000 fewer cells and a fifth less negative slack by
# synthesis's own estimate, in about the same time
export SYNTH_EFFORT        = high
SYNTH_SETTINGS            += SYNTH_EFFORT

# The write clock gates of the SRAM wrappers change synthesis's estimate of
# the tree, and it then gates 814 more bits with their multiplexers kept,
# which cost 24,000 um2 and 0.2 ns of setup in layout. At most 16 bits behind
# a gate gives back the frozen netlist's choice (416 bits, no multiplexer).
export SYNTH_CLOCK_GATING_ARGS = -max_bits 16
SYNTH_SETTINGS            += SYNTH_CLOCK_GATING_ARGS

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# Timing-driven placement repairs against ideal clocks, where it reads over
# 3 ns of negative slack that the tree step's repair closes anyway. Its
# buffers and sizes are not kept, and the slew repair after placement and
# the repair after the tree do that work on better figures.
export GPL_KEEP_RESIZE_BELOW_OVERFLOW = 0

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The sink slew is bounded at the slow corner, where it reads about 1.7
# times the typical slew that sign-off limits to 0.15 ns. A bound of 0.22 ns
# at ss keeps the typical slew near 0.13 ns with fewer, fuller leaves.
export CTS_MAX_SINK_SLEW   = 0.22
export CLOCK_REPAIR_ARGS   = -max_skew 0.3 -max_slew 0.21 -rounds 4 -more_rounds

# -----------------------------------------------------------------------------
# Repair margins
# -----------------------------------------------------------------------------

export SLEW_MARGIN         = 20
export SETUP_SLACK_MARGIN  = 0.10
export HOLD_SLACK_MARGIN   = 0.05

# Unasked, hold repair also pads ends that meet the hold margin narrowly: in
# R14 the routed round found 3 ends under 0.05 ns and added 2,089 hold cells,
# and sign-off then read +0.098 ns. The margin above already holds what the
# router and the agreement bound leave, so nothing more is kept in hand.
export HOLD_REPAIR_ARGS    = -hold_missed_only

# On global routes the setup repair sizes all cells together whenever an end
# fails: in trial A of R15, 5 ends missed by at most 0.036 ns and it resized
# 7,187 cells, 6,981 of them up, for about 20,000 um2 and +0.39 ns. With
# -few_cells it changes only cells of the failing paths.
export GLOBAL_SETUP_REPAIR_ARGS = -few_cells

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# In R14, 1,436 of the 2,040 scan data inputs behind hold cells took their
# shift data across a gated and a free branch. Each gate's flops therefore
# follow each other in the chains.
export SCAN_GROUP_BY_GATE  = 1

# -----------------------------------------------------------------------------
# Final extraction
# -----------------------------------------------------------------------------

# The router's extraction reads up to 1.6 times less capacitance than the
# open extractor on wide upper wires over parallel lower ones, and more on
# short nets with many vias, and no option of it closes the gap. The final
# timing therefore reads the open extractor's parasitics, which are those of
# the sign-off command.
export OPEN_EXTRACTION     = 1

.PHONY: final-timing

final-timing: $(RESULTS)/final/timing.rpt

$(RESULTS)/final/$(DESIGN_NAME)_%.spef: $(RESULTS)/final/$(DESIGN_NAME).odb $(KIT_UPDATE_DIR)/rules.openrcx.sky130A.%.calibre \
                                        flow/extract.tcl
	EXTRACT_DEF=$(RESULTS)/final/$(DESIGN_NAME).def EXTRACT_RULES=$(word 2,$^) EXTRACT_SPEF=$@ \
	  $(OPENROAD) flow/extract.tcl > $(@:.spef=.log) 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(@:.spef=.log); rm -f $@; exit 1; }

$(RESULTS)/final/timing.rpt: $(RESULTS)/final/$(DESIGN_NAME)_max.spef $(RESULTS)/final/$(DESIGN_NAME)_min.spef \
                             flow/final_timing.tcl $(STAGE_SCRIPTS) $(MODE_SDC)
	$(PNR_RUN) flow/final_timing.tcl > $(RESULTS)/final/final_timing.log 2>&1
