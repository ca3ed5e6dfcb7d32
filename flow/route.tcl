# =============================================================================
# route.tcl
# Global route, antenna repair and detailed route
# =============================================================================

read_db $::env(RESULTS)/cts/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/metrics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set results $::env(RESULTS)/route
file mkdir $results

# -----------------------------------------------------------------------------
# SRAM pin buffers
# -----------------------------------------------------------------------------

# An SRAM input whose driver sits beyond the far edge of the macro is routed
# across it on met5. The via4 down to the pin then breaks the cut ratio
# against the pin's small gate area, and antenna repair finds no room for a
# diode beside the macro. Such a pin gets a buffer of its own just outside
# the halo, and repair must leave the buffer and its short net alone.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set reach_x [expr {round(($halo_x + 2) * $dbu)}]
set reach_y [expr {round(($halo_y + 2) * $dbu)}]

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set net   [$iterm getNet]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL" || $net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [$driver getAvgXY] found driver_x driver_y

    # Pin edge by the nearest side of the macro
    set sides [list \
      [expr {$pin_x - [$macro xMin]}] left \
      [expr {[$macro xMax] - $pin_x}] right \
      [expr {$pin_y - [$macro yMin]}] bottom \
      [expr {[$macro yMax] - $pin_y}] top]
    set edge [lindex [lsort -integer -stride 2 -index 0 $sides] 1]
    switch $edge {
      left   { set far [expr {$driver_x > [$macro xMax]}]; set x [expr {[$macro xMin] - $reach_x}]; set y $pin_y }
      right  { set far [expr {$driver_x < [$macro xMin]}]; set x [expr {[$macro xMax] + $reach_x}]; set y $pin_y }
      bottom { set far [expr {$driver_y > [$macro yMax]}]; set x $pin_x; set y [expr {[$macro yMin] - $reach_y}] }
      top    { set far [expr {$driver_y < [$macro yMin]}]; set x $pin_x; set y [expr {[$macro yMax] + $reach_y}] }
    }
    if {!$far} {
      continue
    }

    set pin_name [$inst getName]/[$mterm getName]
    set buffer [insert_buffer -buffer_cell $::env(SRAM_PIN_BUFFER) -load_pins [get_pins $pin_name] \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name sram_pin_buffer -net_name sram_pin]
    set_dont_touch $buffer
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    puts [format "SRAM pin buffer on %s (%s edge, driver at %.1f %.1f um)" $pin_name $edge \
            [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]]
  }
}
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Clock trunk layers
# -----------------------------------------------------------------------------

# The tree builder balances the trees on wires estimated as met3 and met4.
# Routed freely, the trunk nets (those that drive tree cells or clock
# gates) took nearly half their length on met1 and met2, whose resistance
# per micron is several times higher, so the far branches arrived later
# than balanced. The trunk nets are held to the estimate's layers; the
# leaf nets, short by the cluster diameter, stay free.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    set library_cell [sta::find_liberty_cell [$master getName]]
    if {[string match *dlclkp* [$master getName]] || ($library_cell ne "" && \
        ([$library_cell is_buffer] || [$library_cell is_inverter]))} {
      lappend trunk_nets [$net getName]
      break
    }
  }
}
if {[llength $trunk_nets] == 0} {
  error "no clock trunk nets found"
}
puts "Clock trunk nets held to $::env(CLOCK_TRUNK_LAYERS): [llength $trunk_nets]"
source $::env(CLOCK_TRUNK_TCL)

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
# Repair on global routes
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) {*}[global_setup_repair_args]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}[hold_repair_args]
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) {*}[antenna_repair_args]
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

# The trees are evened out on the routed and extracted clock wires, which
# the tree builder could only estimate, before the data paths are repaired
# against them.
source $::env(CLOCK_REPAIR_TCL)

# Repair on extracted parasitics, where the tools offer it
if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
  source $::env(POST_DETAIL_ROUTE_TCL)
}

# Antenna faults that the router left get diodes and one more route
if {[check_antennas -report_file $results/antenna_detailed.rpt] > 0} {
  repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) {*}[antenna_repair_args]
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
