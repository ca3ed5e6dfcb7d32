# =============================================================================
# pdn.tcl
# Power grid of the block and its SRAMs
# =============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# -----------------------------------------------------------------------------
# Channels between macros
# -----------------------------------------------------------------------------

# A regular met4 pitch cannot land in every channel, since the z-buffer
# columns stand 539.8 um apart. Each channel narrower than 100 um, between
# two macros or between a macro and the core edge, gets a VPWR and VGND pair
# at its centre.
set core   [$block getCoreArea]
set narrow [expr {100 * $dbu}]
set macros [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : [continue]}
}]
set channel_centres {}
foreach macro $macros {
  set box [$macro getBBox]
  set left_edge  [$core xMin]
  set right_edge [$core xMax]
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
      continue
    }
    if {[$other_box xMax] <= [$box xMin]} {
      set left_edge [expr {max($left_edge, [$other_box xMax])}]
    }
    if {[$other_box xMin] >= [$box xMax]} {
      set right_edge [expr {min($right_edge, [$other_box xMin])}]
    }
  }
  if {[$box xMin] - $left_edge <= $narrow} {
    lappend channel_centres [expr {($left_edge + [$box xMin]) / 2}]
  }
  if {$right_edge == [$core xMax] && $right_edge - [$box xMax] <= $narrow} {
    lappend channel_centres [expr {([$box xMax] + $right_edge) / 2}]
  }
}
set channel_centres [lsort -integer -unique $channel_centres]
puts "pdn: met4 pairs at x = [lmap centre $channel_centres {expr {double($centre) / $dbu}}] um"

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

set met4_width $::env(PDN_MET4_WIDTH)
set pair_gap   $::env(PDN_MET4_PAIR_GAP)

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $::env(PDN_MET4_PITCH) \
  -offset [expr {$::env(PDN_MET4_PITCH) / 2.0}]
foreach centre $channel_centres {
  set offset [expr {double($centre - [$core xMin]) / $dbu - $met4_width - $pair_gap / 2.0}]
  add_pdn_stripe -grid core -layer met4 -width $met4_width -spacing $pair_gap \
    -pitch $::env(PDN_MET4_PITCH) -offset $offset -number_of_straps 1
}
add_pdn_stripe -grid core -layer met5 -width $::env(PDN_MET5_WIDTH) -pitch $::env(PDN_MET5_PITCH) \
  -offset $::env(PDN_MET5_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# -----------------------------------------------------------------------------
# SRAM grid
# -----------------------------------------------------------------------------

# The met5 straps cross each SRAM's met4 vccd1 and vssd1 pins, and via4
# joins them there.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -grid_over_boundary \
  -halo [list {*}$::env(MACRO_PLACE_HALO) {*}$::env(MACRO_PLACE_HALO)]
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
