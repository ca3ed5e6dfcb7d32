# =============================================================================
# corners.tcl
# Slow and fast corners in both modes
# =============================================================================

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The SRAMs have a typical view only, which serves both corners. The SDC
# derates it twice as hard as the cells.
define_corners slow fast
read_liberty -corner slow $::env(SLOW_LIB_FILES)
read_liberty -corner fast $::env(FAST_LIB_FILES)
foreach lib $::env(SRAM_LIB_FILES) {
  read_liberty -corner slow $lib
  read_liberty -corner fast $lib
}

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

# The first mode takes the scenes of the corners above, and shift gets a
# scene of its own at each corner.
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
define_scene shift_slow -mode shift -liberty [list $::env(SLOW_LIB_FILES) {*}$::env(SRAM_LIB_FILES)]
define_scene shift_fast -mode shift -liberty [list $::env(FAST_LIB_FILES) {*}$::env(SRAM_LIB_FILES)]

# Repair sees no slew on a constant net, so scan_en is left free in the
# functional mode of the flow. The shift scenes hold it at 1.
set_mode func
unset_case_analysis [get_ports scan_en]

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# Estimates follow the kit's maximum extraction rules at both corners. The
# routed stages extract each corner with its own rules.
set_extraction_rules_file $::env(RCX_RULES_MAX)
