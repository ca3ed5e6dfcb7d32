# =============================================================================
# route_repair.tcl
# Routed timing and limit repair by laypnr
# =============================================================================

# Each round extracts with the slow corner's rules, repairs slew, setup and
# hold, and routes the changes again. The final stage extracts both corners.
repair_routed_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES_MAX)] \
  -design_args [list -slew_margin $::env(SLEW_MARGIN)] \
  -route_args [list -droute_end_iter $::env(DROUTE_END_ITER)]
