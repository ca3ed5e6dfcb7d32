# =============================================================================
# report.tcl
# Placed timing at the slow corner
# =============================================================================

read_db $::env(RESULTS)/place/$::env(DESIGN_NAME).odb
set read_lef_views 0
source flow/libraries.tcl
read_sdc $::env(SYNTH_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
estimate_parasitics -placement

# Clocks are still ideal here. The SDC supplies the 5% derates and the
# setup and hold uncertainty.
set report $::env(RESULTS)/place/timing.rpt

# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

report_worst_slack -max -digits 3 > $report
report_wns -digits 3 >> $report
report_tns -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report

# SRAM pin paths
report_checks -path_delay max -to   [get_pins */u_macro/*] -group_path_count 5 -format end >> $report
report_checks -path_delay max -from [get_pins */u_macro/*] -group_path_count 5 -format end >> $report
