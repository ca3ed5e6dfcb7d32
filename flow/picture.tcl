# =============================================================================
# picture.tcl
# Picture of the layout at one stage
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEF_FILES) {
  read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $::env(RESULTS)/$stage/$::env(DESIGN_NAME).def

# The met1 rails of both supplies would cover every row.
save_image -width 1600 -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
  $::env(RESULTS)/$stage/$::env(DESIGN_NAME).png
