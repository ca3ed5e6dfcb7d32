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
