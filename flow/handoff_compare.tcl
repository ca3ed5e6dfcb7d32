# =============================================================================
# handoff_compare.tcl
# Port slack of the timing model against the routed block
# =============================================================================

set design  $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set corner  $::env(HANDOFF_CORNER)
set side    $::env(HANDOFF_COMPARE_SIDE)
set mode    $::env(HANDOFF_MODE)

proc fail {message} {
  puts stderr "handoff_compare: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path] || [file size $path] == 0} {
    fail "cannot read $path"
  }
}

# A few ports of each interface, inputs and outputs. In shift mode the data
# inputs reach no flop, so the scan ports, the resets and some outputs stand
# for the interfaces. Chain 0 shifts on ring_clk.
if {$mode eq "func"} {
  set ports {
    up   {up_data[0] up_data[95] up_valid up_ready}
    fab  {fab_depth_data[0] fab_depth_valid fab_depth_ready fab_vec_data[31] fab_vec_ready}
    sv   {sv_data[0] sv_data[95] sv_valid sv_ready}
    ring {ring_in_data[0] ring_in_valid ring_out_data[31] ring_out_valid}
  }
  set suffix $corner
  set library ${design}_$corner
} elseif {$mode eq "shift"} {
  set ports {
    scan {scan_in[1] scan_in[15] scan_out[1] scan_out[15]}
    core {core_rst_n up_ready fab_vec_ready sv_valid}
    ring {scan_in[0] scan_out[0] ring_rst_n ring_out_valid}
  }
  set suffix shift_$corner
  set library ${design}_shift_$corner
} else {
  fail "unknown mode $mode"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Both sides take the clocks, case analysis, loads and derates of the mode's
# written SDC, and no port budget. The model's input checks already hold
# the derates, which a check arc does not take again, and its clock-to-output
# arcs hold none, so the model side derates them as a top would.
set sdc $handoff/${design}_$mode.sdc
need_file $sdc
set kept {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis set_load set_timing_derate}
set file [open $sdc r]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set commands {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)} $line -> command] && $command in $kept} {
    lappend commands $line
  }
}
if {[llength [lsearch -all -glob $commands create_clock*]] != 2} {
  fail "$sdc does not create both clocks"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

# The block side times the routed database. The model side times a top that
# holds only the model, wired straight to ports of the same names.
if {$side eq "block"} {
  need_file $::env(HANDOFF_DB)
  need_file $::env(HANDOFF_CELL_LIB)
  need_file $handoff/${design}_$corner.spef
  read_db $::env(HANDOFF_DB)
  read_liberty $::env(HANDOFF_CELL_LIB)
  foreach lib $::env(SRAM_LIB_FILES) {
    read_liberty $lib
  }
  read_spef $handoff/${design}_$corner.spef

  # Ports of the block, for the model side's top
  set directions [dict create]
  set bits [dict create]
  foreach term [[ord::get_db_block] getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$term getName]
    set index ""
    regexp {^(.*)\[([0-9]+)\]$} $name -> name index
    dict set directions $name [string tolower [$term getIoType]]
    dict lappend bits $name $index
  }
  set file [open $handoff/compare_top_$suffix.v w]
  puts $file "module ${design}_model_top ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set indices [dict get $bits $name]
    if {[lindex $indices 0] eq ""} {
      puts $file "  $direction $name;"
    } else {
      set indices [lsort -integer $indices]
      puts $file "  $direction \[[lindex $indices end]:[lindex $indices 0]\] $name;"
    }
  }
  set connections [lmap name [dict keys $directions] {string cat ".$name" "($name)"}]
  puts $file "  $design u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
} elseif {$side eq "model"} {
  need_file $handoff/$library.lib
  need_file $handoff/${design}.lef
  need_file $handoff/compare_top_$suffix.v
  need_file $handoff/compare_block_$suffix.txt
  read_lef $::env(TECH_LEF)
  read_lef $handoff/${design}.lef
  read_liberty $handoff/$library.lib
  read_verilog $handoff/compare_top_$suffix.v
  link_design ${design}_model_top
} else {
  fail "unknown side $side"
}

foreach command $commands {
  eval $command
}
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Port slack
# -----------------------------------------------------------------------------

# Every compared port gets an outside delay of 0 against the ideal edge of
# its clock at the clock pin. Both sides then time the same thing.
proc port_slack {port path_delay} {
  set object [get_ports $port]
  if {[get_property $object direction] eq "input"} {
    set paths [find_timing_paths -from $object -path_delay $path_delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $object -path_delay $path_delay -group_path_count 1]
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || abs($slack) > 1e6} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set slacks [dict create]
foreach {interface names} $ports {
  set clock [expr {$interface eq "ring" ? "ring_clk" : "core_clk"}]
  foreach port $names {
    set object [get_ports $port]
    if {$object eq ""} {
      fail "no port $port"
    }
    if {[get_property $object direction] eq "input"} {
      set_input_delay 0.0 -clock $clock $object
    } else {
      set_output_delay 0.0 -clock $clock $object
    }
  }
  foreach port $names {
    foreach path_delay {max min} {
      set slack [port_slack $port $path_delay]
      if {$slack eq ""} {
        fail "$side has no $path_delay arc at $port"
      }
      dict set slacks $port $path_delay $slack
    }
  }
}

if {$side eq "block"} {
  set file [open $handoff/compare_block_$suffix.txt w]
  dict for {port values} $slacks {
    puts $file [list $port [dict get $values max] [dict get $values min]]
  }
  close $file
  exit 0
}

# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

set block_slacks [dict create]
set file [open $handoff/compare_block_$suffix.txt r]
foreach line [split [string trim [read $file]] "\n"] {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 1]] || ![string is double -strict [lindex $line 2]]} {
    fail "unreadable line in compare_block_$suffix.txt: $line"
  }
  dict set block_slacks [lindex $line 0] [lrange $line 1 2]
}
close $file

set file [open $handoff/compare_$suffix.txt w]
puts $file "corner $corner, mode $mode, slack in ns with 0 ns outside each port, difference = model - block"
puts $file [format "%-9s %-18s %-6s %9s %9s %9s" interface port check block model difference]
set largest 0.0
foreach {interface names} $ports {
  foreach port $names {
    if {![dict exists $block_slacks $port]} {
      fail "block side has no figures for $port"
    }
    lassign [dict get $block_slacks $port] block_max block_min
    foreach {check block model} [list setup $block_max [dict get $slacks $port max] \
                                      hold  $block_min [dict get $slacks $port min]] {
      set difference [expr {$model - $block}]
      set largest [expr {max($largest, abs($difference))}]
      puts $file [format "%-9s %-18s %-6s %9.3f %9.3f %+9.3f" $interface $port $check $block $model $difference]
    }
  }
}
puts $file [format "largest difference %.3f ns" $largest]
close $file
puts "handoff_compare: $corner $mode, largest difference [format %.3f $largest] ns"
