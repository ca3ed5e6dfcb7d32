# =============================================================================
# metrics.tcl
# Timing, area and clock report of a stage
# =============================================================================

proc report_stage {stage} {
  set report $::env(RESULTS)/$stage/timing.rpt
  set block [ord::get_db_block]

  # Summary
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[string match *__fill_* [$master getName]] || [string match *__decap_* [$master getName]]} {
      continue
    }
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] * 1e-6}]
  }
  set file [open $report w]
  puts $file [format "%-24s %s" stage $stage]
  puts $file [format "%-24s %d" standard_cells $cells]
  puts $file [format "%-24s %.0f um2" cell_area $area]
  close $file
  report_design_area >> $report

  # Slack by mode and corner
  foreach mode {func shift} {
    set_mode $mode
    report_worst_slack -max -digits 3 >> $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -min -digits 3 >> $report
    foreach scene [sta::scenes] {
      report_checks -path_delay min_max -scenes [$scene name] -format end -group_path_count 3 >> $report
    }
  }
  set_mode func

  # Limits and clocks
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_clock_skew -setup -digits 3 >> $report
  report_clock_skew -hold -digits 3 >> $report

  # Worst paths
  report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -fields {slew cap fanout} -digits 3 >> $report
}
