# =============================================================================
# synth.tcl
# Synthesis script for gatesyn
# =============================================================================

set results $::env(SYNTH_DIR)
file mkdir $results
set_thread_count $::env(NUM_CORES)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# The cell library goes first, since it sets the units.
read_liberty $::env(SLOW_LIB_FILES)
foreach lib $::env(SRAM_LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEF_FILES) {
  read_lef $lef
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

read_rtl -top $::env(DESIGN_NAME) {*}$::env(RTL_FILES)

# Units and SRAM wrappers stay modules, so that every cell carries the path
# of its unit and the macros keep their hierarchical names in layout.
set_keep_hierarchy {*}$::env(SYNTH_KEEP_MODULES)

# Registers keep their names and polarity for the equivalence check, and
# equal or constant ones stay as written.
set_design_rules -same_polarity
set_reset_inputs $::env(SYNTH_RESET_INPUTS)
set_register_policy keep
set_keep_registers

set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2
# A build may ask for gates on smaller sets of enable bits than cost alone
# would choose
if {[info exists ::env(SYNTH_CLOCK_GATING_ARGS)] && $::env(SYNTH_CLOCK_GATING_ARGS) ne ""} {
  set_clock_gating -cells sky130_fd_sc_hd__sdlclkp_2 {*}$::env(SYNTH_CLOCK_GATING_ARGS)
}
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

# A build may ask for more effort than the default
set effort_options {}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
  set effort_options [list -effort $::env(SYNTH_EFFORT)]
}
synthesize {*}$effort_options -stages $results/stages
write_hints $results/stages
write_netlist $results/$::env(DESIGN_NAME).v
write_register_record $results/registers.tsv

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

report_results > $results/results.txt
report_cell_usage > $results/cells_by_module.txt

# Cells by unit
set units [dict create]
foreach cell [get_cells *] {
  set path [split [get_full_name $cell] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
  if {![dict exists $units $unit]} {
    dict set units $unit {0 0.0 0}
  }
  lassign [dict get $units $unit] cells area macros
  if {[get_property $cell is_macro]} {
    incr macros
  } else {
    incr cells
    set area [expr {$area + [get_property $cell area]}]
  }
  dict set units $unit [list $cells $area $macros]
}
set report [open $results/cells_by_unit.txt w]
puts $report [format "%-14s %8s %12s %7s" unit cells area_um2 macros]
set totals {0 0.0 0}
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] cells area macros
  puts $report [format "%-14s %8d %12.1f %7d" $unit $cells $area $macros]
  set totals [lmap total $totals value [list $cells $area $macros] {expr {$total + $value}}]
}
puts $report [format "%-14s %8d %12.1f %7d" total {*}$totals]
close $report
