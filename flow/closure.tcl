# =============================================================================
# closure.tcl
# Timing repair of the routed database on sign-off parasitics
# =============================================================================

set design  $::env(DESIGN_NAME)
set results $::env(RESULTS)/closure
file mkdir $results

read_db $::env(RESULTS)/route/$design.odb
set ::clock_tree_built 1
source flow/corners.tcl
source flow/metrics.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Parasitics of the routed database
# -----------------------------------------------------------------------------

# The open extractor's parasitics are those of the sign-off command, and the
# modes are read again behind them for the port delays' reference register.
foreach scene {slow shift_slow} {
  read_spef -corner $scene $results/${design}_route_max.spef
}
foreach scene {fast shift_fast} {
  read_spef -corner $scene $results/${design}_route_min.spef
}
read_sdc -mode func constraints/func.sdc
read_sdc -mode shift constraints/shift.sdc
set_mode func
unset_case_analysis [get_ports scan_en]

proc worst_slack {side} {
  set worst 1e30
  foreach mode {func shift} {
    set_mode $mode
    foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  set_mode func
  return $worst
}

set setup [worst_slack max]
set hold  [worst_slack min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "closure: routed database, worst setup %.3f ns, worst hold %.3f ns, %d slew and capacitance violations" \
        $setup $hold $limits]

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

if {$setup < $::env(CLOSURE_SETUP_MARGIN) || $hold < $::env(CLOSURE_HOLD_MARGIN) || $limits > 0} {

  # Cells and nets before the repair
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  set before_nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set before_nets [$net getName] [lsort $pins]
  }

  # The clock trees stay as routed
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 1
      }
    }
  }

  global_route -start_incremental

  # A net over its slew or capacitance limit gets a stronger driver of the
  # same function in place. New buffers would have to find free sites among
  # the locked cells, and legalisation can put them far from their net.
  report_check_types -max_slew -max_capacitance -violators > $results/limits_before.rpt
  set violating [dict create]
  set channel [open $results/limits_before.rpt]
  foreach line [split [read $channel] "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins [string map {[ \[ ] \]} $pin_name]]]
    dict set violating [get_full_name $net] 1
  }
  close $channel

  # Drive strengths of the same function above a cell's own, allowed ones only
  proc stronger_sizes {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
      error "closure: no drive strength in $master"
    }
    set sizes {}
    foreach candidate [get_lib_cells */${stem}*] {
      set candidate_name [get_name $candidate]
      if {![regexp "^${stem}(\[0-9\]+)\$" $candidate_name -> size] || $size <= $drive} {
        continue
      }
      set allowed 1
      foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $candidate_name]} {
          set allowed 0
        }
      }
      if {$allowed} {
        lappend sizes $size
      }
    }
    return [list $stem $drive [lsort -integer $sizes]]
  }

  set repeaters 0
  foreach net_name [dict keys $violating] {
    set net [$block findNet $net_name]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {![string match *diode* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {$driver eq ""} {
      error "closure: no driver on $net_name"
    }
    set inst   [$driver getInst]
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    lassign [stronger_sizes $master] stem drive sizes

    # Four times the drive where the library has it, else its strongest
    set stronger ""
    foreach size $sizes {
      if {$size >= 4 * $drive} {
        set stronger ${stem}$size
        break
      }
    }
    if {$stronger eq "" && [llength $sizes]} {
      set stronger ${stem}[lindex $sizes end]
    }

    # A clock tree buffer is resized like any driver. One that is already
    # the strongest drives a wire too long for it, since its net detours
    # round the macros, so a repeater of its own master takes the loads
    # halfway between the buffer and them.
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    if {$stronger ne ""} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $name $stronger
      $inst setDoNotTouch $kept
      puts "closure: $name from $master to $stronger"
    } elseif {$clock && [llength $loads]} {
      set sum_x 0
      set sum_y 0
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      lassign [$inst getLocation] driver_x driver_y
      set x [expr {($driver_x + $sum_x / [llength $loads]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $loads]) / 2}]
      incr repeaters
      set repeater [odb::dbInst_create $block [$inst getMaster] closure_clkbuf_$repeaters]
      set repeated [odb::dbNet_create $block closure_clknet_$repeaters]
      $repeated setSigType CLOCK
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $repeated
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm X] connect $repeated
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      $repeater setDoNotTouch 1
      $repeated setDoNotTouch 1
      puts "closure: [$repeater getName] ($master) takes [llength $loads] loads of $net_name"
    } else {
      error "closure: no stronger cell than $master for $name"
    }
  }
  if {$repeaters > 0} {
    global_connect
  }

  repair_timing -setup -setup_margin $::env(CLOSURE_SETUP_MARGIN)
  repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN) -hold_missed_only

  # Only new and resized cells move in legalisation
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && ![$inst isFixed] &&
        [dict get $before_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # A net whose pins changed or moved is routed anew
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] ||
        [dict get $before_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      dict set changed $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set touched [expr {![dict exists $before_nets [$net getName]] || [dict get $before_nets [$net getName]] ne [lsort $pins]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $changed [[$iterm getInst] getName]]} {
        set touched 1
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "closure: [dict size $changed] cells new, resized or moved, [llength $locked] locked, $rerouted nets to route again"

  global_route -end_incremental -congestion_report_file $results/congestion.rpt
  detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

  # Rerouted long nets can break the antenna rules again
  for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $results/antenna_detailed.rpt] == 0} {
      break
    }
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) {*}[antenna_repair_args]
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
    detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  }
  check_antennas -report_file $results/antenna.rpt
  puts [format "closure: repaired database, worst setup %.3f ns, worst hold %.3f ns, %d limit violations, before extraction" \
          [worst_slack max] [worst_slack min] [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
} else {
  puts "closure: routed database meets both aims, nothing to repair"
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_def $results/$design.def
write_db  $results/$design.odb
