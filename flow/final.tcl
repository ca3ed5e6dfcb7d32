# =============================================================================
# final.tcl
# Fill, final database and extracted timing
# =============================================================================

# A build with a closure step after routing finishes that step's database
set input_stage [expr {[info exists ::env(FINAL_INPUT_STAGE)] ? $::env(FINAL_INPUT_STAGE) : "route"}]
read_db $::env(RESULTS)/$input_stage/$::env(DESIGN_NAME).odb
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

# A build whose final timing reads the open extractor's parasitics times the
# final database in a step of its own, after that extraction.
if {[info exists ::env(OPEN_EXTRACTION)]} {
  exit
}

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

# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks from the arrivals in hand, so a build may read the
# modes again once the wires have their parasitics.
if {[info exists ::env(SDC_AFTER_PARASITICS)]} {
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  set_mode func
  unset_case_analysis [get_ports scan_en]
}
report_stage final
