# =============================================================================
# checks.mk
# Settings and kit models of the project's own checks
# =============================================================================

CHECKS_DIR      ?= $(RESULTS)/checks
CHECK_THREADS   ?= 4
CHECK_CLOCKS    := $(shell python3 -c 'import json; print(" ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')

comma := ,
space := $(subst ,, )

# -----------------------------------------------------------------------------
# Kit simulation models
# -----------------------------------------------------------------------------

KIT_VERILOG      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODELS      = $(foreach macro,$(SRAM_MACROS),$(CHECKS_DIR)/models/$(macro).v)

# The kit SRAM models print every access unless VERBOSE is 0.
$(CHECKS_DIR)/models/%.v: $(SRAM_DIR)/verilog/%.v
	@mkdir -p $(@D)
	sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' $< > $@
	grep -q 'parameter VERBOSE = 0 ;' $@

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The stage whose netlist is proved. Chains are stitched from the scan stage
# on, and scan_out is then left out of both designs.
EQUIV_STAGE     ?= scan
EQUIV_DIR        = $(CHECKS_DIR)/equiv
EQUIV_NETLIST   ?= $(if $(filter synth,$(EQUIV_STAGE)),$(SYNTH_NETLIST),$(CHECKS_DIR)/netlist/$(EQUIV_STAGE).v)
EQUIV_SCAN      ?= $(if $(filter synth floorplan place,$(EQUIV_STAGE)),0,1)
EQUIV_LIBRARIES  = $(SLOW_LIB_FILES) $(SRAM_LIB_FILES)
EQUIV_WALL_S    ?= 1200

# -----------------------------------------------------------------------------
# Four-state reset check
# -----------------------------------------------------------------------------

XCHECK_DIR       = $(CHECKS_DIR)/xcheck
XCHECK_RTL      ?= $(RTL_FILES)
XCHECK_NETLIST  ?= $(SYNTH_NETLIST)
XCHECK_BENCH     = tb/xcheck/dibr_xcheck_tb.sv

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

SCAN_STAGE      ?= scan
SCAN_NETLIST    ?= $(CHECKS_DIR)/netlist/$(SCAN_STAGE).v
SCAN_CHAIN_FILE ?= $(RESULTS)/scan/scan_chains.txt
SCAN_SIM_DIR     = $(CHECKS_DIR)/scan_sim
SCAN_HOLDS       = core_rst_n=1 ring_rst_n=1 scan_en=1 test_mode=1

$(RESULTS)/scan/scan_chains.txt: $(RESULTS)/scan/$(DESIGN_NAME).odb ;

# -----------------------------------------------------------------------------
# Reset pin paths
# -----------------------------------------------------------------------------

# The router's timer does not follow asynchronous clear arcs, so the open
# timer reads the final DEF. The layout is no prerequisite, so that a layout
# from another folder is judged as it stands and never rebuilt.
RESET_PATHS_DEF ?= $(RESULTS)/final/$(DESIGN_NAME).def
RESET_PATHS_LOG ?= $(CHECKS_DIR)/reset_paths.log

.PHONY: reset-paths

reset-paths: $(KIT_VIEWS)
	@mkdir -p $(dir $(RESET_PATHS_LOG))
	RESET_PATHS_DEF=$(RESET_PATHS_DEF) $(OPENROAD) scripts/reset_paths.tcl > $(RESET_PATHS_LOG) 2>&1 \
	  || { grep -E '^(FAIL|RESET PATHS|Error|\[ERROR)' $(RESET_PATHS_LOG); exit 1; }
	grep -E '^(held bank|core_rst_n|ring_rst_n|RESET PATHS)' $(RESET_PATHS_LOG)

# -----------------------------------------------------------------------------
# Clock report and run summary
# -----------------------------------------------------------------------------

# The clock report reads one stage at one corner. The run summary reads the
# final database at the slow corner for setup and at the fast corner for
# hold, each corner in a session of its own. Neither rebuilds the layout.
CLOCK_STAGE      ?= final
CLOCK_CORNER     ?= slow
CLOCK_REPORT_FILE = $(RESULTS)/$(CLOCK_STAGE)/clock_report_$(CLOCK_CORNER).txt
RUN_SUMMARY_FILE  = $(RESULTS)/final/run_summary.txt

.PHONY: clock-report run-summary

clock-report: $(KIT_VIEWS)
	@mkdir -p $(RESULTS)/$(CLOCK_STAGE)
	rm -f $(CLOCK_REPORT_FILE)
	CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_CORNER=$(CLOCK_CORNER) CLOCK_REPORT=$(CLOCK_REPORT_FILE) \
	  $(PNR_RUN) scripts/clock_report.tcl > $(CLOCK_REPORT_FILE:.txt=.log) 2>&1 \
	  || { grep -E '^(clock_report|Error)' $(CLOCK_REPORT_FILE:.txt=.log); rm -f $(CLOCK_REPORT_FILE); exit 1; }
	cat $(CLOCK_REPORT_FILE)

run-summary: $(KIT_VIEWS)
	@mkdir -p $(RESULTS)/final
	rm -f $(RUN_SUMMARY_FILE)
	for corner in slow fast; do \
	  CLOCK_CORNER=$$corner CLOCK_REPORT=$(RUN_SUMMARY_FILE) \
	    $(PNR_RUN) scripts/run_summary.tcl > $(RESULTS)/final/run_summary_$$corner.log 2>&1 \
	    || { grep -E '^(clock_report|Error)' $(RESULTS)/final/run_summary_$$corner.log; rm -f $(RUN_SUMMARY_FILE); exit 1; }; \
	done
	cat $(RUN_SUMMARY_FILE)

# -----------------------------------------------------------------------------
# Swap loss of the kit update
# -----------------------------------------------------------------------------

# Setup slack that the update's one-cell swaps alone take from the worst
# endpoints of the frozen database on the raised tables (L_swap of the Block
# Specification, section 10.7). It reads the kit-update report's parasitics
# and writes nothing back.
SWAP_LOSS_ENDPOINTS ?= 1430
SWAP_LOSS_REPORT     = $(RESULTS)/kit_update/swap_loss.txt

.PHONY: swap-loss

swap-loss: kit-update-report
	rm -f $(SWAP_LOSS_REPORT)
	SWAP_LOSS_ENDPOINTS=$(SWAP_LOSS_ENDPOINTS) SWAP_LOSS_REPORT=$(SWAP_LOSS_REPORT) \
	  $(PNR_RUN) scripts/swap_loss.tcl > $(RESULTS)/kit_update/swap_loss.log 2>&1 \
	  || { grep -E '^(swap_loss|Error)' $(RESULTS)/kit_update/swap_loss.log; rm -f $(SWAP_LOSS_REPORT); exit 1; }
	cat $(SWAP_LOSS_REPORT)

# -----------------------------------------------------------------------------
# Area and power breakdown
# -----------------------------------------------------------------------------

# Splits a routed database's cells and workload power into categories by
# the stage that added or resized them. It reads the stage DEFs and the
# sign-off power run of that database and rebuilds neither, so the sign-off
# run (its power group at least) must come first.
breakdown_stages      = $(foreach stage,floorplan place scan cts,$(stage)=$(1)/$(stage)/$(DESIGN_NAME).def) \
                        global=$(1)/route/$(DESIGN_NAME)_global.def route=$(1)/route/$(DESIGN_NAME).def \
                        final=$(1)/final/$(DESIGN_NAME).def
BREAKDOWN_SIGNOFF     ?= build/signoff/$(DESIGN_NAME)
BREAKDOWN_ECO_SIGNOFF ?= build/signoff/$(DESIGN_NAME)_eco
BREAKDOWN_CONFIG      ?= signoff/$(DESIGN_NAME).toml
BREAKDOWN_RECORD      ?= --record runs/signoff.csv --name $(DESIGN_NAME)
BREAKDOWN_FILE        ?= $(RESULTS)/final/breakdown.txt
BREAKDOWN_ECO_FILE    ?= $(ECO_RESULTS)/final/breakdown.txt

.PHONY: breakdown breakdown-eco

breakdown: scripts/cell_breakdown.py
	@mkdir -p $(dir $(BREAKDOWN_FILE))
	python3 scripts/cell_breakdown.py $(addprefix --stage ,$(call breakdown_stages,$(RESULTS))) \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(SRAM_LEF_FILES)) --netlist $(SYNTH_NETLIST) \
	  --signoff $(BREAKDOWN_SIGNOFF) --config $(BREAKDOWN_CONFIG) $(BREAKDOWN_RECORD) --out $(BREAKDOWN_FILE)

# The ECO's stages follow the frozen ones, whose netlist it keeps.
breakdown-eco: scripts/cell_breakdown.py
	@mkdir -p $(dir $(BREAKDOWN_ECO_FILE))
	python3 scripts/cell_breakdown.py $(addprefix --stage ,$(call breakdown_stages,$(FROZEN_RESULTS))) \
	  $(foreach step,swap route final,--stage eco-$(step)=$(ECO_RESULTS)/$(step)/$(DESIGN_NAME).def) \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEF) $(ECO_SRAM_LEF_FILES)) \
	  --netlist $(FROZEN_RESULTS)/synth/$(DESIGN_NAME).v --banned eco-swap=$(KIT_UPDATE_DIR)/banned_cells.txt \
	  --signoff $(BREAKDOWN_ECO_SIGNOFF) --config signoff/$(DESIGN_NAME)_eco.toml \
	  --record runs/signoff.csv --name $(DESIGN_NAME)_eco --out $(BREAKDOWN_ECO_FILE)

# Parasitics and slack against sign-off
# -----------------------------------------------------------------------------

# The router's extraction and the open extractor that sign-off runs read the
# same rules differently, so the open extractor gives a second set of
# parasitics of the final DEF. rc-compare sets the two side by side, and
# slack-compare times the final database on either set against the slacks
# of a sign-off run of that database. The default is the ECO database.
RC_RESULTS      ?= $(ECO_RESULTS)
RC_RULES_DIR    ?= $(KIT_UPDATE_DIR)
RC_SIGNOFF_OUT  ?= build/signoff/$(DESIGN_NAME)_eco
RC_SPEF         ?= open
RC_DIR          ?= $(RC_RESULTS)/rc
RC_DEF           = $(RC_RESULTS)/final/$(DESIGN_NAME).def
RC_CASES         = tests/cases/rc_compare

# The open set is timed with the SDC read again after the parasitics, as
# sign-off reads it, because the port budgets count from the mean clock
# arrival of the extracted trees. The router's set is timed as the final
# stage times it.
ifeq ($(RC_SPEF),open)
RC_SLACK_SPEF    = $(RC_DIR)/$(DESIGN_NAME)_%.spef
RC_SDC_AGAIN     = 1
else
RC_SLACK_SPEF    = $(RC_RESULTS)/final/$(DESIGN_NAME)_%.spef
RC_SDC_AGAIN     = 0
endif

.PHONY: open-parasitics rc-compare rc-compare-cases slack-compare

open-parasitics: $(RC_DIR)/$(DESIGN_NAME)_max.spef $(RC_DIR)/$(DESIGN_NAME)_min.spef

$(RC_DIR)/$(DESIGN_NAME)_%.spef: $(RC_DEF) $(RC_RULES_DIR)/rules.openrcx.sky130A.%.calibre flow/extract.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(RC_DEF) EXTRACT_RULES=$(word 2,$^) EXTRACT_SPEF=$@ \
	  $(OPENROAD) flow/extract.tcl > $(@:.spef=.log) 2>&1 \
	  || { grep -E '^(Error|\[ERROR)' $(@:.spef=.log); rm -f $@; exit 1; }

rc-compare: open-parasitics
	for side in max min; do \
	  python3 scripts/rc_compare.py --def $(RC_DEF) \
	    --base $(RC_RESULTS)/final/$(DESIGN_NAME)_$$side.spef --base-label router \
	    --other $(RC_DIR)/$(DESIGN_NAME)_$$side.spef --other-label open \
	    --tsv $(RC_DIR)/rc_compare_$$side.tsv > $(RC_DIR)/rc_compare_$$side.txt; \
	  echo "$$side:"; head -5 $(RC_DIR)/rc_compare_$$side.txt; \
	done

# Each bad case must fail and the good one must pass
rc-compare-cases:
	python3 scripts/rc_compare.py --def $(RC_CASES)/small.def --base $(RC_CASES)/flow.spef \
	  --other $(RC_CASES)/signoff.spef --min-cap 5 > /dev/null
	for case in "small.def bad_line.spef" "small.def missing_net.spef" "bad_token.def signoff.spef"; do \
	  set -- $$case; \
	  if python3 scripts/rc_compare.py --def $(RC_CASES)/$$1 --base $(RC_CASES)/flow.spef \
	       --other $(RC_CASES)/$$2 > /dev/null 2>&1; then \
	    echo "rc_compare passed the bad case $$case"; exit 1; \
	  fi; \
	done
	echo "rc_compare: bad cases refused"

slack-compare: $(subst %,max,$(RC_SLACK_SPEF)) $(subst %,min,$(RC_SLACK_SPEF))
	@mkdir -p $(RC_DIR)
	test -d $(RC_SIGNOFF_OUT)/timing
	SLACK_ODB=$(RC_RESULTS)/final/$(DESIGN_NAME).odb SLACK_SPEF_MAX=$(word 1,$^) SLACK_SPEF_MIN=$(word 2,$^) \
	  SLACK_SDC_AGAIN=$(RC_SDC_AGAIN) SLACK_TSV=$(RC_DIR)/slack_$(RC_SPEF).tsv \
	  RCX_RULES_MAX=$(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	  RCX_RULES_MIN=$(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre \
	  $(PNR_RUN) scripts/slack_report.tcl > $(RC_DIR)/slack_$(RC_SPEF).log 2>&1 \
	  || { grep -E '^(slack_report|Error)' $(RC_DIR)/slack_$(RC_SPEF).log; exit 1; }
	python3 scripts/slack_compare.py --flow $(RC_DIR)/slack_$(RC_SPEF).tsv --signoff $(RC_SIGNOFF_OUT) \
	  --tsv $(RC_DIR)/slack_compare_$(RC_SPEF).tsv
