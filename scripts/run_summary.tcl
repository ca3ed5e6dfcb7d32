# =============================================================================
# run_summary.tcl
# Worst paths and clock figures of the final database
# =============================================================================

# The slow corner gives the setup paths and the fast corner the hold paths.
# Each corner needs a session of its own, which make starts.
set ::env(CLOCK_STAGE) final
set ::env(CLOCK_GATES) 0
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set check  [dict get {slow max fast min} $corner]
set path_kind [dict get {slow "setup at ss" fast "hold at ff"} $corner]

# -----------------------------------------------------------------------------
# Clock figures
# -----------------------------------------------------------------------------

# The clock report loads the database and the corner, and fails on a missing
# input or an empty group.
source scripts/clock_report.tcl

# -----------------------------------------------------------------------------
# Worst paths
# -----------------------------------------------------------------------------

set ends [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  clock_report_fail "no $path_kind paths in the func mode"
}
set rows {}
foreach end $ends {
  set stages 0
  foreach point [get_property $end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr stages
    }
  }
  lappend rows [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
                  [get_property $end slack] $stages]
}

report_line ""
report_line "Five worst paths, $path_kind, func mode, slack in ns"
report_line [format "%8s %6s  %s" slack stages "start -> end"]
foreach row [lrange [lsort -real -index 2 $rows] 0 4] {
  lassign $row start end slack stages
  report_line [format "%8.3f %6d  %s -> %s" $slack $stages $start $end]
}
report_line ""
