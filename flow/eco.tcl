# =============================================================================
# eco.tcl
# Kit-update ECO on the frozen routed database
# =============================================================================

set design  $::env(DESIGN_NAME)
set step    $::env(ECO_STEP)
set results $::env(RESULTS)/$step
file mkdir $results

switch $step {
  swap    { read_db $::env(FROZEN_RESULTS)/final/$design.odb }
  route   { read_db $::env(RESULTS)/swap/$design.odb }
  final   { read_db $::env(RESULTS)/route/$design.odb }
  default { error "eco: unknown step $step" }
}
set ::clock_tree_built 1
source flow/corners.tcl
source flow/metrics.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set db    [ord::get_db]

# The kit's own list and the banned cells hold for every repair from here
proc read_list {path} {
  set channel [open $path r]
  set names [regexp -all -inline {\S+} [read $channel]]
  close $channel
  if {[llength $names] == 0} {
    error "eco: empty list $path"
  }
  return $names
}
set banned [read_list $::env(KIT_UPDATE_DIR)/banned_cells.txt]
set_dont_use [read_list $::env(KIT_UPDATE_DIR)/dont_use.txt]

# Both corners extracted with the update's rules (the slow one with the
# maximum set, the fast one with the minimum) and read into both modes
proc extract_corners {folder name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES_MAX)
  write_spef $folder/${name}_max.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES_MIN)
  write_spef $folder/${name}_min.spef
  foreach scene {slow shift_slow} {
    read_spef -corner $scene $folder/${name}_max.spef
  }
  foreach scene {fast shift_fast} {
    read_spef -corner $scene $folder/${name}_min.spef
  }

  # The port delays count from the register nearest the mean clock arrival,
  # which the SDC picks from the arrivals in hand
  if {[info exists ::env(SDC_AFTER_PARASITICS)]} {
    read_sdc -mode func constraints/func.sdc
    read_sdc -mode shift constraints/shift.sdc
    set_mode func
    unset_case_analysis [get_ports scan_en]
  }
}

# Each instance with its master, place, orientation and status, and each net
# with the instance pins and ports on it
proc layout_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
                                      [$inst getOrient] [$inst getPlacementStatus]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# Every cell that matches its entry in the snapshot is locked, so that the
# legaliser moves only new and resized cells.
proc place_changed {block cells} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name] || [$inst isFixed]} {
      continue
    }
    if {[lrange [dict get $cells $name] 0 3] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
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
  puts "eco: [llength $locked] cells locked during legalisation"
}

if {$step eq "swap"} {

  # ---------------------------------------------------------------------------
  # Frozen layout under the update
  # ---------------------------------------------------------------------------

  file mkdir $::env(RESULTS)/frozen
  extract_corners $::env(RESULTS)/frozen $design
  report_stage frozen

  # ---------------------------------------------------------------------------
  # Banned instances
  # ---------------------------------------------------------------------------

  remove_fillers
  lassign [layout_snapshot $block] frozen_cells frozen_nets
  global_route -start_incremental

  set replacements [dict create]
  set channel [open $::env(KIT_UPDATE_DIR)/replacements.txt r]
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set replacements [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  foreach name $banned {
    if {![dict exists $replacements $name]} {
      error "eco: no replacement for $name"
    }
  }

  source flow/delay_chain.tcl
  set swapped [dict create]
  set rebuilt 0
  set chained 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} {
      continue
    }
    set name [$inst getName]
    set cells [dict get $replacements $master]
    dict incr swapped $master

    # Clock buffers, clock inverters and delay gates keep their pins
    if {[llength $cells] == 1} {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      replace_cell $name [lindex $cells 0]
      $inst setDoNotTouch $kept
      continue
    }
    if {[signal_inputs [$inst getMaster]] == 1} {
      incr chained [delay_chain $block $inst $cells]
      continue
    }

    # A three-input XOR or XNOR becomes a two-input XOR, which keeps its
    # name, into a second two-input gate. The input with the least setup
    # slack takes the second gate, which is the short way to the output.
    set inputs {}
    foreach pin {A B C} {
      lappend inputs [list $pin [get_property [get_pins $name/$pin] slack_max]]
    }
    set inputs [lsort -real -index 1 $inputs]
    set late   [lindex $inputs 0 0]
    set early  [list [lindex $inputs 1 0] [lindex $inputs 2 0]]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set first  [odb::dbInst_create $block [$db findMaster [lindex $cells 0]] $name]
    set second [odb::dbInst_create $block [$db findMaster [lindex $cells 1]] ${name}_eco_second]
    set middle [odb::dbNet_create $block ${name}_eco_net]
    [$first findITerm A] connect [dict get $nets [lindex $early 0]]
    [$first findITerm B] connect [dict get $nets [lindex $early 1]]
    [$first findITerm X] connect $middle
    [$second findITerm A] connect $middle
    [$second findITerm B] connect [dict get $nets $late]
    foreach mterm [[$second getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "OUTPUT"} {
        [$second findITerm [$mterm getName]] connect [dict get $nets X]
      }
    }
    foreach cell [list $first $second] {
      $cell setOrient $orient
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
    incr rebuilt
  }
  global_connect
  dict for {master count} $swapped {
    puts [format "eco: %-34s %6d replaced" $master $count]
  }
  puts "eco: $rebuilt three-input cells rebuilt from two-input ones"
  puts "eco: $chained delay gates added in chains"

  # ---------------------------------------------------------------------------
  # Repair under the update
  # ---------------------------------------------------------------------------

  # The clock trees stay as they are frozen. Repair would otherwise resize
  # leaf buffers where the raised capacitance lifts the sink slew over the
  # tree's own bound, which no sign-off limit asks for.
  set clock_cells 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        [$iterm getInst] setDoNotTouch 1
        incr clock_cells
      }
    }
  }
  puts "eco: $clock_cells clock tree cells kept as they are"

  # Unchanged nets keep their extracted parasitics, and the repairs estimate
  # what they change.
  repair_design -slew_margin $::env(SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(ECO_SETUP_SLACK_MARGIN)
  if {[info exists ::env(ECO_HOLD_REPAIR_TCL)]} {
    source $::env(ECO_HOLD_REPAIR_TCL)
  } else {
    repair_timing -hold -hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
  }
  repair_design -slew_margin $::env(SLEW_MARGIN)

  # ---------------------------------------------------------------------------
  # Legalisation of the changed cells
  # ---------------------------------------------------------------------------

  place_changed $block $frozen_cells

  # ---------------------------------------------------------------------------
  # Wires of the changed nets
  # ---------------------------------------------------------------------------

  # A net loses its wire when a pin on it changed or moved, so that the
  # router takes it anew.
  lassign [layout_snapshot $block] eco_cells eco_nets
  set changed [dict create]
  dict for {name cell} $eco_cells {
    if {![dict exists $frozen_cells $name] || [lrange [dict get $frozen_cells $name] 0 3] ne [lrange $cell 0 3]} {
      dict set changed $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set touched [expr {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne [dict get $eco_nets $name]}]
    if {!$touched} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed [[$iterm getInst] getName]]} {
          set touched 1
          break
        }
      }
    }
    if {$touched && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: [dict size $changed] cells new, resized or moved, $rerouted nets to route again"

  global_route -end_incremental -congestion_report_file $results/congestion.rpt
  estimate_parasitics -global_routing
  report_stage swap
}

if {$step eq "route"} {

  # ---------------------------------------------------------------------------
  # Detailed route of the changed nets
  # ---------------------------------------------------------------------------

  detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1

  # Repair on the update's extraction, where the tools offer it. Its own
  # legalisation may shift neighbours of a new or resized cell, so the cells
  # of the clock trees, sinks included, are locked while it runs. Other
  # shifted cells count as moved.
  if {[info exists ::env(POST_DETAIL_ROUTE_TCL)]} {
    set locked {}
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus LOCKED
          lappend locked $inst
        }
      }
    }
    if {[info exists ::env(SDC_AFTER_PARASITICS)]} {
      extract_corners $results $design
    }
    source $::env(POST_DETAIL_ROUTE_TCL)
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    puts "eco: [llength $locked] clock tree cells and sinks locked during the routed repair"
  }

  # Rerouted long nets can break the antenna rules again
  for {set round 1} {$round <= 3} {incr round} {
    if {[check_antennas -report_file $results/antenna_detailed.rpt] == 0} {
      break
    }
    set cells [lindex [layout_snapshot $block] 0]
    repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
    place_changed $block $cells
    detailed_route -output_drc $results/route_drc.rpt -droute_end_iter $::env(DROUTE_END_ITER) -verbose 1
  }
  check_antennas -report_file $results/antenna.rpt
}

if {$step eq "final"} {

  # ---------------------------------------------------------------------------
  # Fill and final database
  # ---------------------------------------------------------------------------

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Extraction drops the router's patches, so the layout is written first.
  write_def $results/$design.def
  write_db  $results/$design.odb
  write_verilog $results/$design.v

  extract_corners $results $design
  report_stage final
} else {
  write_def $results/$design.def
  write_db  $results/$design.odb
}
