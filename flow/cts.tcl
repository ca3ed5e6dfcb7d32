# =============================================================================
# cts.tcl
# Clock trees, then setup and hold repair
# =============================================================================

read_db $::env(RESULTS)/scan/$::env(DESIGN_NAME).odb
source flow/corners.tcl
source flow/metrics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# core_clk and ring_clk get separate trees. The SRAM clock pins are sinks
# of the core tree beside the registers, and the gated branches are
# balanced against the free ones.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -balance_levels {*}$::env(CTS_ARGS)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Port budgets against the tree
# -----------------------------------------------------------------------------

# The SDC measures the mean clock arrival at the registers once the tree is
# built, so both modes read it again.
set ::clock_tree_built 1
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
set_mode func
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks from the arrivals in hand, so a build may read the
# modes again once the wires have their parasitics.
if {[info exists ::env(SDC_AFTER_PARASITICS)]} {
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  set_mode func
  unset_case_analysis [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin [stage_setup_margin CTS] {*}[cts_setup_repair_args]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[hold_repair_args]

# Setup repair sizes down cells off the timed paths, the scan_en tree among
# them, so the limits are repaired once more.
repair_design -slew_margin $::env(SLEW_MARGIN)

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

file mkdir $::env(RESULTS)/cts
report_stage cts
write_def $::env(RESULTS)/cts/$::env(DESIGN_NAME).def
write_db  $::env(RESULTS)/cts/$::env(DESIGN_NAME).odb
