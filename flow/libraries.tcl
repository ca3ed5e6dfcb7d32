# =============================================================================
# libraries.tcl
# Technology, cell and SRAM views for every stage
# =============================================================================

# A stage that opens a database has its LEF already.
if {![info exists read_lef_views] || $read_lef_views} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(SRAM_LEF_FILES) {
    read_lef $lef
  }
}

# Slow corner only, with the SRAMs' typical view
read_liberty $::env(SLOW_LIB_FILES)
foreach lib $::env(SRAM_LIB_FILES) {
  read_liberty $lib
}
