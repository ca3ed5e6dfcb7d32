# =============================================================================
# check_floorplan.tcl
# Placed layout held to the floorplan and scan targets
# =============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(SRAM_LEF_FILES) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set misses 0
proc check {ok text} {
  global misses
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "MISS  $text"
    incr misses
  }
}
proc um {value} {
  global dbu
  format %.3f [expr {double($value) / $dbu}]
}

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set die_size         {3120 2200}
set core_margin      5
set utilization_max  56.0
set core_clk_x       1658
set routing_layers   {met1 met2 met3 met4 met5}
set supply_layers    {met1 met4 met5}
set sram_top_step    6.9
set sram_top_offset  0.8
set halo_least       10

# Lower-left corner in um and orientation of each SRAM as planned. The top
# edge rule may move a macro vertically by up to half its step.
set macro_plan {
  u_project/u_dw_a_even/u_macro  sky130_sram_2kbyte_1rw1r_32x512_8    68.5  1733.5  MX
  u_project/u_dw_a_odd/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8   815.1  1733.5  MX
  u_project/u_dw_b_even/u_macro  sky130_sram_2kbyte_1rw1r_32x512_8  1561.7  1733.5  MX
  u_project/u_dw_b_odd/u_macro   sky130_sram_2kbyte_1rw1r_32x512_8  2308.3  1733.5  MX
  u_project/u_vec/u_macro        sky130_sram_1kbyte_1rw1r_32x256_8    68.5  1200.0  MX
  u_splat/u_zb_s0_b0/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8    68.5    50.0  MX
  u_splat/u_zb_s0_b1/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   608.3    50.0  MX
  u_splat/u_zb_s0_b2/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1148.1    50.0  MX
  u_splat/u_zb_s0_b3/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1687.9    50.0  MX
  u_splat/u_zb_s1_b0/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8    68.5   557.5  R0
  u_splat/u_zb_s1_b1/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   608.3   557.5  R0
  u_splat/u_zb_s1_b2/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1148.1   557.5  R0
  u_splat/u_zb_s1_b3/u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1687.9   557.5  R0
}

# Revision B lifts the set 1 row of z-buffers by SET1_ROW_LIFT um, which widens
# the channel between the two rows
set macro_plan [concat {*}[lmap {name master x y orient} $macro_plan {
  if {[string match u_splat/u_zb_s1_* $name]} {
    set y [expr {$y + $::env(SET1_ROW_LIFT)}]
  }
  list $name $master $x $y $orient
}]]

# Edge and layer of each port, by name, as in the pin table
set pin_table {
  up_*   W  met3
  fab_*  N  met2
  sv_*   E  met3
  *      S  met2
}

# -----------------------------------------------------------------------------
# Flow settings
# -----------------------------------------------------------------------------

check [expr {$::env(DIE_AREA) eq "0 0 [join $die_size { }]"}] "DIE_AREA is $::env(DIE_AREA)"
check [expr {$::env(CORE_AREA) eq "$core_margin $core_margin [expr {[lindex $die_size 0] - $core_margin}] [expr {[lindex $die_size 1] - $core_margin}]"}] \
  "CORE_AREA is $::env(CORE_AREA)"
check [expr {$::env(CORE_UTILIZATION) == $utilization_max}] "CORE_UTILIZATION is $::env(CORE_UTILIZATION)"
check [expr {$::env(MIN_ROUTING_LAYER) eq [lindex $routing_layers 0] && $::env(MAX_ROUTING_LAYER) eq [lindex $routing_layers end]}] \
  "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check [expr {$::env(IO_PLACER_H) eq "met3" && $::env(IO_PLACER_V) eq "met2"}] \
  "pin layers are $::env(IO_PLACER_H) and $::env(IO_PLACER_V)"
check [expr {$::env(CORE_CLK_PIN_X) == $core_clk_x}] "CORE_CLK_PIN_X is $::env(CORE_CLK_PIN_X)"
check [expr {$::env(SRAM_TOP_STEP) == $sram_top_step && $::env(SRAM_TOP_OFFSET) == $sram_top_offset}] \
  "SRAM top edge rule is $::env(SRAM_TOP_OFFSET) um above a multiple of $::env(SRAM_TOP_STEP) um"
check [expr {[tcl::mathfunc::min {*}$::env(MACRO_PLACE_HALO)] >= $halo_least}] "MACRO_PLACE_HALO is $::env(MACRO_PLACE_HALO)"

# -----------------------------------------------------------------------------
# Die and core
# -----------------------------------------------------------------------------

check [expr {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round([lindex $die_size 0] * $dbu)
             && [$die yMax] == round([lindex $die_size 1] * $dbu)}] \
  "die is [um [$die dx]] x [um [$die dy]] um"

# Rows snap the core to the site grid, which moves each edge inward by less
# than one row height.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
                  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set inset_ok 1
foreach margin $margins {
  if {$margin < $core_margin * $dbu || $margin >= $core_margin * $dbu + $row_height} {
    set inset_ok 0
  }
}
check $inset_ok "core is inset by [lmap margin $margins {um $margin}] um"

# -----------------------------------------------------------------------------
# Utilization
# -----------------------------------------------------------------------------

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
check [expr {$utilization <= $utilization_max}] [format "utilization %.2f%% (cells and taps %.3f mm2, macros %.3f mm2, core %.3f mm2)" \
  $utilization [expr {$cell_area / $dbu / $dbu / 1e6}] [expr {$macro_area / $dbu / $dbu / 1e6}] [expr {$core_area / $dbu / $dbu / 1e6}]]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set planned [lmap {name master x y orient} $macro_plan {set name}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $planned} {
    check 0 "macro [$inst getName] is not in the plan"
  }
}

set half_step [expr {round($sram_top_step * $dbu / 2)}]
foreach {name master x y orient} $macro_plan {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    check 0 "macro $name is placed"
    continue
  }
  set box [$inst getBBox]
  set top_rest [expr {([$box yMax] - round($sram_top_offset * $dbu)) % round($sram_top_step * $dbu)}]
  check [expr {[[$inst getMaster] getName] eq $master
               && [$inst getPlacementStatus] in {FIRM LOCKED COVER}
               && [$inst getOrient] eq $orient
               && [$box xMin] == round($x * $dbu)
               && abs([$box yMin] - round($y * $dbu)) <= $half_step
               && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0
               && $top_rest == 0}] \
    "macro $name at ([um [$box xMin]], [um [$box yMin]]) [$inst getOrient] [$inst getPlacementStatus], top edge [um [$box yMax]]"
}

set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
set overlaps 0
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {$first ne $second && [$a xMax] > [$b xMin] && [$a xMin] < [$b xMax] && [$a yMax] > [$b yMin] && [$a yMin] < [$b yMax]} {
      incr overlaps
    }
  }
}
check [expr {$overlaps == 0}] "no two macros overlap"

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

set halo_boxes {}
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    check 0 "macro [$macro getName] has a halo"
    continue
  }
  set box [$macro getBBox]
  set widths [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
  check [expr {[tcl::mathfunc::min {*}$widths] >= $halo_least * $dbu}] "macro [$macro getName] halo [lmap width $widths {um $width}] um"
  lappend halo_boxes [list [$macro getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                            [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach halo $halo_boxes {
    lassign $halo name x_low y_low x_high y_high
    if {[$box xMax] > $x_low && [$box xMin] < $x_high && [$box yMax] > $y_low && [$box yMin] < $y_high} {
      if {$intruders < 5} {
        puts "      [$inst getName] lies in the halo of $name"
      }
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "no cell lies in a macro halo ($intruders found)"

# Every channel under 100 um between two macros of one row carries a soft
# blockage.
set narrow [expr {100 * $dbu}]
foreach left $macros {
  foreach right $macros {
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set gap [expr {[$right_box xMin] - [$left_box xMax]}]
    if {$gap <= 0 || $gap > $narrow || [$right_box yMin] != [$left_box yMin]} {
      continue
    }
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [$area xMin] >= [$left_box xMax] && [$area xMax] <= [$right_box xMin]
          && [$area yMin] >= [$left_box yMin] && [$area yMax] <= [$left_box yMax]} {
        set covered 1
      }
    }
    check $covered "channel between [$left getName] and [$right getName] has a soft blockage"
  }
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pin_misses 0
set pin_count 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$term getName]
  foreach {pattern edge layer} $pin_table {
    if {[string match $pattern $name]} {
      break
    }
  }
  set pins [$term getBPins]
  if {![llength $pins]} {
    puts "      $name has no pin"
    incr pin_misses
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set side [expr {[$box xMin] == [$die xMin] ? "W" : [$box xMax] == [$die xMax] ? "E"
                  : [$box yMin] == [$die yMin] ? "S" : [$box yMax] == [$die yMax] ? "N" : "inside"}]
    set pin_layer [[$box getTechLayer] getName]
    if {$side ne $edge || $pin_layer ne $layer || $pin_layer ni $routing_layers} {
      puts "      $name is on edge $side in $pin_layer, planned on edge $edge in $layer"
      incr pin_misses
    }
  }
  incr pin_count
}
check [expr {$pin_misses == 0}] "$pin_count signal pins on their planned edges and layers"

set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
check [expr {abs($clock_x - $core_clk_x * $dbu) < $dbu}] "core_clk pin at x = [um $clock_x] um"

# -----------------------------------------------------------------------------
# Power grid
# -----------------------------------------------------------------------------

set straps [dict create VPWR {} VGND {}]
set stray_layers {}
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    check 0 "supply net $net_name exists"
    continue
  }
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} {
        lappend stray_layers $layer
      }
      if {$layer eq "met4"} {
        dict lappend straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
check [expr {![llength $stray_layers]}] "supply wires only on [join $supply_layers {, }] [lsort -unique $stray_layers]"

set unfed 0
set segments 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  incr segments
  foreach net_name {VPWR VGND} {
    set fed 0
    foreach strap [dict get $straps $net_name] {
      lassign $strap x_low y_low x_high y_high
      if {$x_high > [$row_box xMin] && $x_low < [$row_box xMax] && $y_low < [$row_box yMax] && $y_high > [$row_box yMin]} {
        set fed 1
        break
      }
    }
    if {!$fed} {
      if {$unfed < 5} {
        puts "      row [$row getName] from ([um [$row_box xMin]], [um [$row_box yMin]]) to x = [um [$row_box xMax]] reaches no $net_name strap"
      }
      incr unfed
    }
  }
}
check [expr {$unfed == 0}] "each of $segments row segments reaches a VPWR and a VGND met4 strap ($unfed misses)"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# A pin reaches scan_en when buffers, or inverters in pairs, alone lie
# between them.
proc source_port {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach term [$net getBTerms] {
      return [expr {$inverted ? "" : [$term getName]}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__(clk)?(buf|inv)_[0-9]+$} [[[$driver getInst] getMaster] getName] -> clock kind]} {
      return ""
    }
    set inverted [expr {$inverted ^ ($kind eq "inv")}]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain_flops 0
set scan_flops 0
set loose_enables 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sky130_fd_sc_hd__e?df[a-z]+_[0-9]+$} $master]} {
    incr plain_flops
  } elseif {[regexp {^sky130_fd_sc_hd__(s|se)df[a-z]+_[0-9]+$|^sky130_fd_sc_hd__sdlclkp_[0-9]+$} $master]} {
    if {[regexp {df} $master]} {
      incr scan_flops
    }
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL" || [source_port $net] ne "scan_en"} {
      incr loose_enables
    }
  }
}
check [expr {$plain_flops == 0}] "every flop is a scan flop ($scan_flops scan, $plain_flops plain)"
check [expr {$loose_enables == 0}] "scan_en reaches the SCE pin of every scan flop and clock gate ($loose_enables do not)"

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: all targets met"
exit 0
