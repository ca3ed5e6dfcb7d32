# =============================================================================
# handoff_model.tcl
# Liberty timing model of the block at one corner
# =============================================================================

set design  $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)

# Only this corner's cells are loaded. With several corners in one session
# every model would take the slow corner's clock-to-output.
read_db $::env(HANDOFF_DB)
read_liberty $::env(HANDOFF_CELL_LIB)
foreach lib $::env(SRAM_LIB_FILES) {
  read_liberty $lib
}

# The SDC has no driving cell, which would otherwise be counted into every
# arc from the clock port.
set ::clock_tree_built 1
read_sdc $handoff/model.sdc
read_spef $handoff/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
