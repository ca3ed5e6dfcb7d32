# =============================================================================
# kit_update_report.tcl
# Banned cells and timing under the kit update
# =============================================================================

read_db $::env(RESULTS)/final/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
source flow/corners.tcl

set rules   $::env(KIT_UPDATE_DIR)
set results $::env(RESULTS)/kit_update
file mkdir $results
set report [open $results/report.txt w]

# -----------------------------------------------------------------------------
# Banned instances by type
# -----------------------------------------------------------------------------

set channel [open $rules/banned_cells.txt r]
set banned [split [string trim [read $channel]] "\n"]
close $channel
if {[llength $banned] == 0} {
  puts stderr "kit_update_report: empty banned cell list"
  exit 1
}

set counts [dict create]
foreach name $banned {
  dict set counts $name 0
}
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $counts $master]} {
    dict incr counts $master
  }
  set type [[$inst getMaster] getType]
  if {[[$inst getMaster] isBlock] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  if {[string match *__fill_* $master] || [string match *__decap_* $master] || [string match *__tapvpwrvgnd_* $master]} {
    continue
  }
  incr cells
}

set total 0
puts $report [format "%-34s %8s" banned_cell instances]
foreach name $banned {
  puts $report [format "%-34s %8d" $name [dict get $counts $name]]
  incr total [dict get $counts $name]
}
puts $report [format "%-34s %8d" total $total]
puts $report [format "%-34s %8d" standard_cell_instances $cells]
puts $report [format "%-34s %8.2f" banned_percent [expr {100.0 * $total / $cells}]]

# -----------------------------------------------------------------------------
# Timing with the raised capacitance
# -----------------------------------------------------------------------------

# Each corner is extracted with the update's rules for its RC, the slow one
# with the maximum and the fast one with the minimum set.
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.max.calibre
write_spef $results/$::env(DESIGN_NAME)_max.spef
extract_parasitics -ext_model_file $rules/rules.openrcx.sky130A.min.calibre
write_spef $results/$::env(DESIGN_NAME)_min.spef
foreach scene {slow shift_slow} {
  read_spef -corner $scene $results/$::env(DESIGN_NAME)_max.spef
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $results/$::env(DESIGN_NAME)_min.spef
}

close $report

foreach mode {func shift} {
  set_mode $mode
  set channel [open $results/report.txt a]
  puts $channel "mode $mode"
  close $channel
  report_worst_slack -max -digits 3 >> $results/report.txt
  report_tns -max -digits 3 >> $results/report.txt
  report_worst_slack -min -digits 3 >> $results/report.txt
  report_tns -min -digits 3 >> $results/report.txt
}

# Each scene on its own, since the mode figures above take the first one
foreach mode {func shift} {
  set_mode $mode
  foreach scene [sta::scenes] {
    report_checks -path_delay min_max -scenes [$scene name] -format end -group_path_count 3 >> $results/report.txt
  }
}
