# =============================================================================
# slack_report.tcl
# Endpoint slacks of a routed database on given parasitics
# =============================================================================

read_db $::env(SLACK_ODB)
set ::clock_tree_built 1
source flow/corners.tcl

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# The slow scenes read the late file and the fast ones the early file, as the
# final stage loads them.
foreach scene {slow shift_slow} {
  read_spef -corner $scene $::env(SLACK_SPEF_MAX)
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $::env(SLACK_SPEF_MIN)
}

# The port budgets count from the mean clock arrival that the SDC reads when
# it is sourced. Read before the parasitics, as the final stage does, it
# takes the arrival of unextracted trees, so the SDC can be read again here.
if {[info exists ::env(SLACK_SDC_AGAIN)] && $::env(SLACK_SDC_AGAIN)} {
  read_sdc -mode func constraints/func.sdc
  read_sdc -mode shift constraints/shift.sdc
  set_mode func
  unset_case_analysis [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Endpoints
# -----------------------------------------------------------------------------

set output [open $::env(SLACK_TSV) w]
set count 0
foreach {mode scene side} {
  func  slow       max
  func  fast       min
  shift shift_slow max
  shift shift_fast min
} {
  set_mode $mode
  set ends [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    error "slack_report: no paths in mode $mode, scene $scene"
  }
  foreach end $ends {
    puts $output [join [list end $mode $scene $side [$end check_role] \
                          [get_full_name [get_property $end endpoint]] \
                          [format %.6f [get_property $end slack]]] \t]
    incr count
  }
}
set_mode func
puts $output end_of_report
close $output
puts "slack_report: $count endpoints written to $::env(SLACK_TSV)"
