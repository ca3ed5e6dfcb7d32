# =============================================================================
# macros.tcl
# SRAM placement, halos, channel blockages and taps
# =============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set grid  [[ord::get_db_tech] getManufacturingGrid]

# -----------------------------------------------------------------------------
# Macro positions
# -----------------------------------------------------------------------------

# Lower-left corner in um and orientation of each SRAM, as planned. FS flips
# the pin edge of port 0 to the top.
set macro_plan {
  u_project/u_dw_a_even/u_macro  sky130_sram_2kbyte_1rw1r_32x512_8    68.5  1733.5  FS
  u_project/u_dw_a_odd/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   815.1  1733.5  FS
  u_project/u_dw_b_even/u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  1561.7  1733.5  FS
  u_project/u_dw_b_odd/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8  2308.3  1733.5  FS
  u_project/u_vec/u_macro        sky130_sram_1kbyte_1rw1r_32x256_8    68.5  1200.0  FS
  u_splat/u_zb_s0_b0/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8    68.5    50.0  FS
  u_splat/u_zb_s0_b1/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   608.3    50.0  FS
  u_splat/u_zb_s0_b2/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1148.1    50.0  FS
  u_splat/u_zb_s0_b3/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1687.9    50.0  FS
  u_splat/u_zb_s1_b0/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8    68.5   557.5  N
  u_splat/u_zb_s1_b1/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   608.3   557.5  N
  u_splat/u_zb_s1_b2/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1148.1   557.5  N
  u_splat/u_zb_s1_b3/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1687.9   557.5  N
}

# Revision B lifts the set 1 row of z-buffers by SET1_ROW_LIFT um, which widens
# the channel between the two rows
set macro_plan [concat {*}[lmap {name master x y orient} $macro_plan {
  if {[string match u_splat/u_zb_s1_* $name]} {
    set y [expr {$y + $::env(SET1_ROW_LIFT)}]
  }
  list $name $master $x $y $orient
}]]
set def_orients {N R0 FS MX}

# Every macro of the netlist must have a row above.
set planned [lmap {name master x y orient} $macro_plan {set name}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $planned} {
    error "macro [$inst getName] ([[$inst getMaster] getName]) has no planned position"
  }
}

# Each SRAM's top edge is moved to the nearest point 0.8 um above a
# multiple of 6.9 um. Columns placed so have routed, and others overflowed.
set top_step   [expr {round($::env(SRAM_TOP_STEP) * $dbu)}]
set top_offset [expr {round($::env(SRAM_TOP_OFFSET) * $dbu)}]

foreach {name master x y orient} $macro_plan {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro $name is missing from the netlist"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "macro $name is a [[$inst getMaster] getName], planned as $master"
  }
  set height [[$inst getMaster] getHeight]
  set top    [expr {round($y * $dbu) + $height}]
  set top    [expr {round(double($top - $top_offset) / $top_step) * $top_step + $top_offset}]
  set x_dbu  [expr {round($x * $dbu / $grid) * $grid}]
  set y_dbu  [expr {($top - $height) / $grid * $grid}]
  place_macro -macro_name $name -orientation [dict get $def_orients $orient] -exact \
    -location [list [expr {double($x_dbu) / $dbu}] [expr {double($y_dbu) / $dbu}]]
  $inst setPlacementStatus FIRM
}

# -----------------------------------------------------------------------------
# Halos
# -----------------------------------------------------------------------------

lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set halo_x_dbu [expr {round($halo_x * $dbu)}]
set halo_y_dbu [expr {round($halo_y * $dbu)}]
foreach {name master x y orient} $macro_plan {
  odb::dbBox_create [$block findInst $name] $halo_x_dbu $halo_y_dbu $halo_x_dbu $halo_y_dbu
}

# -----------------------------------------------------------------------------
# Channel blockages
# -----------------------------------------------------------------------------

# The placer fills the narrow channels between macros of one row, and
# global routing then overflows at their mouths. Each such channel gets a
# soft blockage, which repair buffers may still use, except near the port 0
# pin edge, where the pin registers sit, and a short way in from the other
# end.
set pin_reach   [expr {round($::env(CHANNEL_PIN_REACH) * $dbu)}]
set outer_reach [expr {round($::env(CHANNEL_OUTER_REACH) * $dbu)}]
set narrow      [expr {round(100 * $dbu)}]

foreach {left_name master x y orient} $macro_plan {
  set left_box [[$block findInst $left_name] getBBox]
  foreach {right_name master x y right_orient} $macro_plan {
    set right_box [[$block findInst $right_name] getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {$gap <= 0 || $gap > $narrow || [$right_box yMin] != [$left_box yMin] || $orient ne $right_orient} {
      continue
    }
    if {$orient eq "FS"} {
      set low  [expr {[$left_box yMin] + $outer_reach}]
      set high [expr {[$left_box yMax] - $pin_reach}]
    } else {
      set low  [expr {[$left_box yMin] + $pin_reach}]
      set high [expr {[$left_box yMax] - $outer_reach}]
    }
    set blockage [odb::dbBlockage_create $block [$left_box xMax] $low [$right_box xMin] $high]
    $blockage setSoft
  }
}

# -----------------------------------------------------------------------------
# Taps and end caps
# -----------------------------------------------------------------------------

# The kit has no end cap cell of its own, so a three-site decap ends each row.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(ENDCAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y
