# =============================================================================
# floorplan.tcl
# Die, rows and tracks, then the floorplan steps
# =============================================================================

source flow/libraries.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SYNTH_SDC)
set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Die and rows
# -----------------------------------------------------------------------------

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# -----------------------------------------------------------------------------
# Floorplan steps
# -----------------------------------------------------------------------------

source flow/macros.tcl
source flow/pins.tcl
source flow/scan.tcl
source flow/pdn.tcl

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

file mkdir $::env(RESULTS)/floorplan
write_def $::env(RESULTS)/floorplan/$::env(DESIGN_NAME).def
write_db $::env(RESULTS)/floorplan/$::env(DESIGN_NAME).odb
