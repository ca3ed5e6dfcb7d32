# =============================================================================
# config.mk
# Flow settings of the flat block, by stage
# =============================================================================

# -----------------------------------------------------------------------------
# Design and kit
# -----------------------------------------------------------------------------

export DESIGN_NAME         = dibr
export PLATFORM            = sky130hd
export PLATFORM_DIR        = $(FLOW_HOME)/platforms/$(PLATFORM)
export NUM_CORES          ?= 6

export TECH_LEF            = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF              = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
export SLOW_LIB_FILES      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
export FAST_LIB_FILES      = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
export RCX_RULES_MAX       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export RCX_RULES_MIN       = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

export SRAM_DIR            = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
export SRAM_MACROS         = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

# The kit's own list, read from the flow platform at build time
export DONT_USE_CELLS     := $(strip $(shell sed -n '/^export DONT_USE_CELLS/,/[^\\]$$/p' $(PLATFORM_DIR)/config.mk \
                               | sed 's/^export DONT_USE_CELLS *+*=//; s/\\//g'))

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

export SYNTH_SDC           = constraints/func.sdc
export SYNTH_RESET_INPUTS  = core_rst_n ring_rst_n
export SYNTH_KEEP_MODULES  = dibr_input dibr_fabric dibr_project dibr_disparity dibr_splat \
                             dibr_holefill dibr_output dibr_ring dibr_sram_512x32 dibr_sram_256x32

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

export DIE_AREA            = 0 0 3120 2200
export CORE_AREA           = 5 5 3115 2195
export PLACE_SITE          = unithd
export CORE_UTILIZATION    = 56

# Macro halo (x y) and the rule for SRAM top edges, which stand this far
# above a multiple of the step, in um
export MACRO_PLACE_HALO    = 10 10
export SRAM_TOP_STEP       = 6.9
export SRAM_TOP_OFFSET     = 0.8

# Lengths of a channel between macros left open beside its soft blockage,
# at the port 0 pin edge and at the other end, in um
export CHANNEL_PIN_REACH   = 200
export CHANNEL_OUTER_REACH = 40

# Lift of the set 1 z-buffer row above its planned place, in um
export SET1_ROW_LIFT       = 0

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Every database replaces release 1.4 in the chip top, so every pin takes its
# shape from the committed abstract. Only the floorplan reads it, and its
# pin shapes are those of release 1.4.
export PIN_PLACEMENT_LEF   = views/generated/dibr.lef

export PIN_ORDER_CFG       = flow/pin_order.cfg
export IO_PLACER_H         = met3
export IO_PLACER_V         = met2
export IO_MIN_DISTANCE     = 4
export CORE_CLK_PIN_X      = 1658

# -----------------------------------------------------------------------------
# Taps and power grid
# -----------------------------------------------------------------------------

export TAP_CELL_NAME       = sky130_fd_sc_hd__tapvpwrvgnd_1
export ENDCAP_CELL_NAME    = sky130_fd_sc_hd__decap_3
export TAP_DISTANCE        = 14

export PDN_MET4_WIDTH      = 1.6
export PDN_MET4_PITCH      = 100
export PDN_MET4_PAIR_GAP   = 4.0
export PDN_MET5_WIDTH      = 3.0
export PDN_MET5_PITCH      = 100

# Keeps met5 straps off the bottom and top edges of the macros, where they
# would meet the met4 supply pins without room for a via
export PDN_MET5_OFFSET     = 10

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

export PLACE_DENSITY       = 0.50
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Ring-domain chains come first, from scan_in[0] up. The mode SDCs time
# chain 0 on ring_clk and the others on core_clk.
export SCAN_CHAINS         = 16
export SCAN_RING_CHAINS    = 1
export SCAN_STRIP_HEIGHT   = 25
export SCAN_PORT_BUFFER    = sky130_fd_sc_hd__buf_2

# -----------------------------------------------------------------------------
# Clock trees and repair
# -----------------------------------------------------------------------------

export CTS_ROOT_BUFFER     = sky130_fd_sc_hd__clkbuf_16
export CTS_BUFFERS         = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export CTS_CLUSTER_SIZE    = 32
export CTS_CLUSTER_DIAMETER = 100

# A skew limit of 0 builds a balanced tree with no skew on purpose, which
# later setup repair leaves as it is. Port budgets count from the mean
# arrival, so every port register must stay close to it.
export CTS_MAX_SKEW        = 0
export CTS_MAX_SINK_SLEW   = 0.15

# Layers of the clock trunk nets, as the tree builder estimates them, and
# the limits to which the routed trees are evened out
export CLOCK_TRUNK_LAYERS  = met3-met4
export CLOCK_REPAIR_ARGS   = -max_skew 0.3 -max_slew 0.14 -rounds 4 -more_rounds

# The setup margin holds back the slack that the kit update's raised
# capacitance and cell swaps will take from the frozen database. Repair sees
# the router's estimates, and sign-off's extraction reads up to 1.7 times
# their capacitance on some long nets, so both margins also cover that gap.
export SLEW_MARGIN         = 45
export SETUP_SLACK_MARGIN  = 0.55
export HOLD_SLACK_MARGIN   = 0.08

# The port delays count from the register nearest the mean clock arrival,
# so the modes are read again once the wires of each stage have parasitics.
# Without it the first frozen build of the RTL with the stream reset read
# +0.131 ns of hold where sign-off read -0.061 ns at the west port registers.
export SDC_AFTER_PARASITICS = 1

# A closure step repairs what still misses on the open extractor's
# parasitics of the routed database, which are those of sign-off, as an ECO
# round: new and resized cells alone move, and only their nets are routed
# again. The final stage starts from its database.
export CLOSURE_SETUP_MARGIN = 0.02
export CLOSURE_HOLD_MARGIN  = 0.02
export FINAL_INPUT_STAGE    = closure

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

export MIN_ROUTING_LAYER   = met1
export MAX_ROUTING_LAYER   = met5

# Capacity cut by layer for global routing only
export GRT_LAYER_ADJUSTMENTS = met1 0.20 met2 0.15 met3 0.05 met4 0.05 met5 0.05

# Gate area in um2 that the run-time SRAM LEFs give every input pin, and
# the buffer that an SRAM input gets when its driver is across the macro
export SRAM_PIN_GATE_AREA  = 0.06
export SRAM_PIN_BUFFER     = sky130_fd_sc_hd__buf_4
export DIODE_CELL          = sky130_fd_sc_hd__diode_2
export ANTENNA_RATIO_MARGIN = 30
export DROUTE_END_ITER     = 64

# -----------------------------------------------------------------------------
# Finishing
# -----------------------------------------------------------------------------

export FILL_CELLS          = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# -----------------------------------------------------------------------------
# Kit-update ECO
# -----------------------------------------------------------------------------

# Slack that the ECO's repairs aim for under the raised capacitance.
# Sign-off read slow-corner setup 72 ps and fast-corner hold 16 ps below
# the flow's own figures on the first ECO layout, so both keep that in hand.
export ECO_SETUP_SLACK_MARGIN = 0.12
export ECO_HOLD_SLACK_MARGIN  = 0.05

# Share of the frozen standard cells that the ECO may change, in percent
export ECO_CHANGE_LIMIT       = 8
