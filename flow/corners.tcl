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

# -----------------------------------------------------------------------------
# Repair options
# -----------------------------------------------------------------------------

# Options that a build adds to each hold repair (HOLD_REPAIR_ARGS), such as
# -hold_missed_only, which keeps nothing in hand beyond the hold margin at
# ends that already meet it
proc hold_repair_args {} {
  if {[info exists ::env(HOLD_REPAIR_ARGS)]} {
    return $::env(HOLD_REPAIR_ARGS)
  }
  return {}
}

# The setup margin of one stage's repair: STAGE_SETUP_SLACK_MARGIN where a
# build sets it (CTS_SETUP_SLACK_MARGIN), else SETUP_SLACK_MARGIN
proc stage_setup_margin {stage} {
  if {[info exists ::env(${stage}_SETUP_SLACK_MARGIN)]} {
    return $::env(${stage}_SETUP_SLACK_MARGIN)
  }
  return $::env(SETUP_SLACK_MARGIN)
}

# Options that a build adds to the setup repair on global routes
# (GLOBAL_SETUP_REPAIR_ARGS), such as -few_cells, which changes cells of
# failing paths alone where the repair would otherwise size all cells
proc global_setup_repair_args {} {
  if {[info exists ::env(GLOBAL_SETUP_REPAIR_ARGS)]} {
    return $::env(GLOBAL_SETUP_REPAIR_ARGS)
  }
  return {}
}

# Options that a build adds to the setup repair after the tree
# (CTS_SETUP_REPAIR_ARGS)
proc cts_setup_repair_args {} {
  if {[info exists ::env(CTS_SETUP_REPAIR_ARGS)]} {
    return $::env(CTS_SETUP_REPAIR_ARGS)
  }
  return {}
}

# A build may have setup repair give slack beyond its aim back for area
# (PNR_SPEND_SLACK), a setting that the database keeps
if {[info exists ::env(PNR_SPEND_SLACK)] && $::env(PNR_SPEND_SLACK)} {
  set_opt_config -spend_slack 1
}

# Options that a build adds to each antenna repair (ANTENNA_REPAIR_ARGS),
# such as -diode_only
proc antenna_repair_args {} {
  if {[info exists ::env(ANTENNA_REPAIR_ARGS)]} {
    return $::env(ANTENNA_REPAIR_ARGS)
  }
  return {}
}

# A build may set the price of speed in area (PNR_AREA_PER_PERIOD, percent of
# area for 1% of period far from the aim), a setting that the database keeps
if {[info exists ::env(PNR_AREA_PER_PERIOD)]} {
  set_opt_config -area_per_period $::env(PNR_AREA_PER_PERIOD)
}

# A build may set the session's effort (PNR_EFFORT), which is not kept in
# the database
if {[info exists ::env(PNR_EFFORT)]} {
  set_effort $::env(PNR_EFFORT)
}
