# =============================================================================
# route.tcl
# Global route, antenna repair and detailed route
# =============================================================================

read_db $::env(RESULTS)/cts/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/metrics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(REPAIR_DONT_USE)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set results $::env(RESULTS)/route
file mkdir $results

# -----------------------------------------------------------------------------
# SRAM antenna gate area
# -----------------------------------------------------------------------------

# The SRAM LEFs give their inputs no gate area, so antenna repair would see
# every net into a macro as safe. Each input pin gets a nominal gate area.
foreach macro $::env(SRAM_MACROS) {
  set master [[ord::get_db] findMaster $macro]
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} && ![$mterm hasDefaultAntennaModel]} {
      [$mterm createDefaultAntennaModel] addGateAreaEntry $::env(SRAM_PIN_GATE_AREA)
    }
  }
}

# -----------------------------------------------------------------------------
# Global route
# -----------------------------------------------------------------------------

# met1 and met2 keep a reserve for pin access, and the upper layers give
# nearly all their tracks to the channels between the z-buffer macros,
# where every vertical route of the lower half must pass. The placer never
# saw these values.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_route -congestion_report_file $results/congestion.rpt -verbose
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on global routes
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $results/antenna_global.rpt

estimate_parasitics -global_routing
report_stage route
file rename -force $results/timing.rpt $results/timing_global.rpt
write_def $results/$::env(DESIGN_NAME)_global.def
write_db  $results/$::env(DESIGN_NAME)_global.odb

# -----------------------------------------------------------------------------
# Detailed route
# -----------------------------------------------------------------------------

detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

# Repair on extracted parasitics, where the tools offer it
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# Antenna faults that the router left get diodes and one more route
if {[check_antennas -report_file $results/antenna_detailed.rpt] > 0} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
  detailed_placement
  check_placement -verbose
  detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
}
check_antennas -report_file $results/antenna.rpt

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_def $results/$::env(DESIGN_NAME).def
write_db  $results/$::env(DESIGN_NAME).odb
