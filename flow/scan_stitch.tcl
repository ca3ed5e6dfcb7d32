# =============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after placement
# =============================================================================

read_db $::env(RESULTS)/place/$::env(DESIGN_NAME).odb
set read_lef_views 0
source flow/libraries.tcl
read_sdc $::env(SYNTH_SDC)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Flops by clock
# -----------------------------------------------------------------------------

# Clock port behind a clock pin, through gates, buffers and inverters, and
# whether the edge arrives inverted
proc clock_source {iterm} {
  set inverted 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return [list "" 0]
    }
    foreach term [$net getBTerms] {
      return [list [$term getName] $inverted]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return [list "" 0]
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *dlclkp* $master]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {__(clk)?(buf|inv)_[0-9]+$} $master -> clock kind]} {
      set inverted [expr {$inverted ^ ($kind eq "inv")}]
      set iterm [$inst findITerm A]
    } else {
      return [list "" 0]
    }
  }
  return [list "" 0]
}

# The clock gate nearest a clock pin, or "" where the pin takes a free branch
proc nearest_gate {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set iterm [$inst findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set domain_flops [dict create core_clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+$} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] port inverted
  if {![dict exists $domain_flops $port] || $inverted} {
    error "scan flop [$inst getName] is clocked by '$port' (inverted $inverted), which no chain takes"
  }
  dict lappend domain_flops $port $inst
}
dict for {port flops} $domain_flops {
  puts "scan: [llength $flops] flops on $port"
}

# -----------------------------------------------------------------------------
# Chain order
# -----------------------------------------------------------------------------

# Chains of one clock are cut from a single path through its flops, which
# runs in strips across the die and turns at each end. Strips a little
# taller than the flops' mean spacing keep the hops short both ways.
set strip [expr {round($::env(SCAN_STRIP_HEIGHT) * $dbu)}]

proc serpentine {flops strip} {
  set keyed {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set band [expr {$y / $strip}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $y $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
    lindex $entry 3
  }
}

# A synchronizer's first stage must not drive a scan output, so the last
# other flop of such a chain is moved to its end.
proc first_stage {inst} {
  string match *stage1_q* [$inst getName]
}

set ring_chains $::env(SCAN_RING_CHAINS)
set chain_count $::env(SCAN_CHAINS)
set chain_plan [list ring_clk $ring_chains core_clk [expr {$chain_count - $ring_chains}]]

# With SCAN_GROUP_BY_GATE, the flops behind one clock gate follow each other
# in the path, in their own serpentine order, at the place of the group's
# middle flop in the path through all flops. A hop between a gated and a free
# branch then comes only where a group begins and ends, rather than wherever
# their flops lie side by side, and each such hop is a shift path that may
# need hold cells once the branches' arrivals differ.
proc group_by_gate {order strip} {
  set groups [dict create]
  set index 0
  set keyed {}
  foreach inst $order {
    set gate [nearest_gate [$inst findITerm CLK]]
    if {$gate eq ""} {
      lappend keyed [list $index 0 "" $index $inst]
    } else {
      dict lappend groups $gate [list $index $inst]
    }
    incr index
  }
  dict for {gate members} $groups {
    set middle [lindex [lindex $members [expr {[llength $members] / 2}]] 0]
    set position 0
    foreach inst [serpentine [lmap member $members {lindex $member 1}] $strip] {
      lappend keyed [list $middle 1 $gate $position $inst]
      incr position
    }
  }
  puts "scan: [dict size $groups] clock gate groups placed in the path"
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  lmap entry $keyed {lindex $entry 4}
}

set group_by_gate [expr {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)}]

set chains {}
set chain_clocks {}
foreach {port count} $chain_plan {
  set order [serpentine [dict get $domain_flops $port] $strip]
  if {$group_by_gate} {
    set order [group_by_gate $order $strip]
  }
  set total [llength $order]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last  [expr {($index + 1) * $total / $count - 1}]
    set chain [lrange $order $first $last]
    if {[first_stage [lindex $chain end]]} {
      set last_plain [lsearch -not -all [lmap inst $chain {first_stage $inst}] 1]
      if {![llength $last_plain]} {
        error "chain [llength $chains] holds only synchronizer first stages"
      }
      set last_plain [lindex $last_plain end]
      set chain [list {*}[lreplace $chain $last_plain $last_plain] [lindex $chain $last_plain]]
    }
    lappend chains $chain
    lappend chain_clocks $port
  }
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# Removes a cell whose output drives nothing, and repeats up its input for
# the buffers and tie cells that are left behind.
proc remove_dangling {inst} {
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {![regexp {__(buf_[0-9]+|conb_1)$} $master]} {
      return
    }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        if {[$net getITermCount] > 1 || [llength [$net getBTerms]]} {
          return
        }
      } else {
        set input_net $net
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
    set inst "NULL"
    if {$input_net ne "NULL" && [$input_net getITermCount] == 1 && ![llength [$input_net getBTerms]]} {
      set inst [[lindex [$input_net getITerms] 0] getInst]
    }
  }
}

set chain_index 0
foreach chain $chains {
  set scan_in  [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain_index has no scan_in or scan_out port"
  }

  # Chain input
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain_index\]"]
    $scan_in connect $previous
  }

  # Each flop shifts from the Q of the flop before it
  set position 0
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${chain_index}_$position"]
      $q connect $previous
    }
    incr position
  }

  # The buffer on scan_out now takes the chain end in place of its tie
  set port_net [$scan_out getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match *__buf_* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain_index\] is not driven by a buffer"
  }
  set buffer_input [$port_buffer findITerm A]
  set tie_net [$buffer_input getNet]
  $buffer_input disconnect
  $buffer_input connect $previous
  if {$tie_net ne "NULL" && [$tie_net getITermCount] == 1} {
    remove_dangling [[lindex [$tie_net getITerms] 0] getInst]
  } elseif {$tie_net ne "NULL" && [$tie_net getITermCount] == 0} {
    odb::dbNet_destroy $tie_net
  }
  incr chain_index
}

# Input buffers on the new chain inputs
for {set index 0} {$index < $chain_count} {incr index} {
  set port_name "scan_in\[$index\]"
  set box [lindex [[lindex [[$block findBTerm $port_name] getBPins] 0] getBoxes] 0]
  set pin_x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set pin_y [expr {double([$box yMax]) / $dbu + 5.0}]
  insert_buffer -net [get_nets $port_name] -buffer_cell $::env(SCAN_PORT_BUFFER) -location [list $pin_x $pin_y] \
    -buffer_name scan_in_buffer_$index -net_name scan_in_buffered_$index
}

# -----------------------------------------------------------------------------
# Legalization and repair
# -----------------------------------------------------------------------------

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# The mode constraints hold scan_en constant, and repair sees no slew on a
# constant net, so the case analysis is lifted while its tree is repaired.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN)
detailed_placement
check_placement -verbose

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set results $::env(RESULTS)/scan
file mkdir $results

# Chain order from scan_in (position 0) to scan_out, with instance names as
# the netlist writes them
set report [open $results/scan_chains.txt w]
puts $report [format "%-6s %-8s %-72s %s" chain position instance clock]
set chain_index 0
foreach chain $chains clock $chain_clocks {
  set position 0
  foreach inst $chain {
    puts $report [format "%-6d %-8d %-72s %s" $chain_index $position [string map {\\ {}} [$inst getName]] $clock]
    incr position
  }
  puts "scan: chain $chain_index on $clock, [llength $chain] flops"
  incr chain_index
}
close $report

write_def $results/$::env(DESIGN_NAME).def
write_db  $results/$::env(DESIGN_NAME).odb
