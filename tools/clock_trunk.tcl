# =============================================================================
# clock_trunk.tcl
# Clock trunk layers by laypnr
# =============================================================================

set_net_routing -layers $::env(CLOCK_TRUNK_LAYERS) [get_nets $trunk_nets]
