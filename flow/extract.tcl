# =============================================================================
# extract.tcl
# Parasitics of a final DEF by the open extractor
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEF_FILES) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# -----------------------------------------------------------------------------
# Cut resistance
# -----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. These are the typical
# contact resistances of the kit's Magic technology file, in ohms per cut.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  mcon 9.3
  via  4.5
  via2 3.41
  via3 3.41
  via4 0.38
} {
  [$tech findLayer $layer] setResistance $ohms
}

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Each rules file of the kit holds a single model.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)
