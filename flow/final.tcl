# =============================================================================
# final.tcl
# Fill, final database and extracted timing
# =============================================================================

read_db $::env(RESULTS)/route/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/metrics.tcl

set results $::env(RESULTS)/final
file mkdir $results

# -----------------------------------------------------------------------------
# Fill
# -----------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# -----------------------------------------------------------------------------
# Final database
# -----------------------------------------------------------------------------

# Extraction drops the router's patches, so the layout is written first.
write_def $results/$::env(DESIGN_NAME).def
write_db  $results/$::env(DESIGN_NAME).odb
write_verilog $results/$::env(DESIGN_NAME).v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
write_spef $results/$::env(DESIGN_NAME)_max.spef
extract_parasitics -ext_model_file $::env(RCX_RULES_MIN)
write_spef $results/$::env(DESIGN_NAME)_min.spef

foreach scene {slow shift_slow} {
  read_spef -corner $scene $results/$::env(DESIGN_NAME)_max.spef
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $results/$::env(DESIGN_NAME)_min.spef
}
report_stage final
