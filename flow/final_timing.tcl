# =============================================================================
# final_timing.tcl
# Final timing on the open extractor's parasitics
# =============================================================================

read_db $::env(RESULTS)/final/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/metrics.tcl

foreach scene {slow shift_slow} {
  read_spef -corner $scene $::env(RESULTS)/final/$::env(DESIGN_NAME)_max.spef
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $::env(RESULTS)/final/$::env(DESIGN_NAME)_min.spef
}

# The port delays count from the register nearest the mean clock arrival,
# which the SDC picks from the arrivals in hand, so the modes are read again
# behind the extracted trees.
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
set_mode func
unset_case_analysis [get_ports scan_en]

report_stage final
