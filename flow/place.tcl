# =============================================================================
# place.tcl
# Global and detailed placement
# =============================================================================

read_db $::env(RESULTS)/floorplan/$::env(DESIGN_NAME).odb
set read_lef_views 0
source flow/libraries.tcl
read_sdc $::env(SYNTH_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

# Routability-driven placement spreads the splat slices in the central
# channel, where the crossbar and the set 1 read data meet.
set placement_options {}
if {$::env(GPL_ROUTABILITY_DRIVEN)} {
  lappend placement_options -routability_driven
}

# Timing-driven placement repairs against ideal clocks, and keeps those
# buffers and sizes unless a build bounds them
if {[info exists ::env(GPL_KEEP_RESIZE_BELOW_OVERFLOW)]} {
  lappend placement_options -keep_resize_below_overflow $::env(GPL_KEEP_RESIZE_BELOW_OVERFLOW)
}
global_placement -timing_driven {*}$placement_options -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

# -----------------------------------------------------------------------------
# Electrical repair
# -----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

# A tie cell abutting some cells (o21ai_0, and3_1) breaks npc.2, so tie
# cells get one free site on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Legalizing moves cells up to 200 um beside the macros, so the repair runs
# again on legal positions.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

file mkdir $::env(RESULTS)/place
write_def $::env(RESULTS)/place/$::env(DESIGN_NAME).def
write_db $::env(RESULTS)/place/$::env(DESIGN_NAME).odb
