# =============================================================================
# clock_repair.tcl
# Routed clock-tree repair by laypnr
# =============================================================================

repair_clock_tree {*}$::env(CLOCK_REPAIR_ARGS) \
  -extract_args [list -ext_model_file $::env(RCX_RULES_MAX)] \
  -route_args [list -droute_end_iter $::env(DROUTE_END_ITER)]
