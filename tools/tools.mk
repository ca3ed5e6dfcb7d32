# =============================================================================
# tools.mk
# Tool names and options for the Makefile
# =============================================================================

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH          = gatesyn
SYNTH_SCRIPT   = tools/synth.tcl
SYNTH_RUN      = $(SYNTH) $(SYNTH_SCRIPT)

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------

PNR            = laypnr
PNR_RUN        = $(PNR) -exit -no_init -no_splash -threads $(NUM_CORES)

# The tree builder trades skew for slack unless its skew is bounded
export CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -max_sink_slew $(CTS_MAX_SINK_SLEW)

# Hooks of the routing stage: trunk layers before global routing, the
# routed clock-tree repair, and the timing repair after detailed routing
export CLOCK_TRUNK_TCL       = tools/clock_trunk.tcl
export CLOCK_REPAIR_TCL      = tools/clock_repair.tcl
export POST_DETAIL_ROUTE_TCL = tools/route_repair.tcl

# -----------------------------------------------------------------------------
# Simulation and equivalence
# -----------------------------------------------------------------------------

SIMULATOR      = poppy
EQUIV          = eqcheck
