# =============================================================================
# eco.mk
# ECO stage hooks
# =============================================================================

# Hold repair of the ECO's swap step
export ECO_HOLD_REPAIR_TCL = tools/eco_hold.tcl
