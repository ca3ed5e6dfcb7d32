# =============================================================================
# route_repair.tcl
# Routed timing and limit repair by laypnr
# =============================================================================

# Each round extracts with the slow corner's rules, repairs slew, setup and
# hold, and routes the changes again. The final stage extracts both corners.
# A build's HOLD_REPAIR_ARGS reach the hold repair of each round, and its
# ROUTED_REPAIR_ARGS (such as -recover) the command itself.
set routed_repair_args {}
if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
  lappend routed_repair_args -hold_args $::env(HOLD_REPAIR_ARGS)
}
if {[info exists ::env(ROUTED_REPAIR_ARGS)]} {
  lappend routed_repair_args {*}$::env(ROUTED_REPAIR_ARGS)
}
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES_MAX)] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN)] \
  -route_args [list -droute_end_iter $::env(DROUTE_END_ITER)] {*}$routed_repair_args
