# =============================================================================
# swap_loss.tcl
# Setup slack that the kit update's cell swaps alone take from the frozen
# database, on the raised extraction tables
# =============================================================================

# The frozen final database is timed at the slow corner in the functional
# mode with the parasitics that the kit-update report extracted with the
# raised rules. The worst endpoints are noted, every banned instance with a
# one-cell replacement is swapped in place, a banned delay gate becomes its
# chain (new nets between the chain's cells have no wire), and the same
# endpoints are timed again with the same wires. Three-input XOR and XNOR cells need two cells
# and new wires, so they are left as they are, counted, and the worst setup
# slack through each is reported beside the slack of the last measured
# endpoint: a kept cell with more slack than that lies on no worst path of
# a measured endpoint. Nothing is written back to the database.

proc swap_loss_fail {message} {
  puts stderr "swap_loss: $message"
  exit 1
}

set design  $::env(DESIGN_NAME)
set rules   $::env(KIT_UPDATE_DIR)
set count   $::env(SWAP_LOSS_ENDPOINTS)
set output  $::env(SWAP_LOSS_REPORT)
set spef    $::env(RESULTS)/kit_update/${design}_max.spef
foreach file [list $::env(RESULTS)/final/$design.odb $spef $rules/banned_cells.txt $rules/replacements.txt \
                $::env(SLOW_LIB_FILES) {*}$::env(SRAM_LIB_FILES) constraints/func.sdc] {
  if {![file readable $file] || [file size $file] == 0} {
    swap_loss_fail "missing input $file"
  }
}

# One corner, so that no arrival mixes the libraries
read_db $::env(RESULTS)/final/$design.odb
read_liberty $::env(SLOW_LIB_FILES)
foreach lib $::env(SRAM_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

# -----------------------------------------------------------------------------
# Worst endpoints before the swaps
# -----------------------------------------------------------------------------

set before [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {$slack eq "" || ![string is double -strict $slack]} {
    swap_loss_fail "no slack for endpoint $pin"
  }
  if {![dict exists $before $pin]} {
    dict set before $pin $slack
  }
}
if {[dict size $before] < $count} {
  swap_loss_fail "only [dict size $before] endpoints found, $count asked"
}
set worst_pins [lrange [lsort -real -stride 2 -index 1 [dict get $before]] 0 [expr {2 * $count - 1}]]

# -----------------------------------------------------------------------------
# Swaps
# -----------------------------------------------------------------------------

set replacements [dict create]
set channel [open $rules/replacements.txt r]
foreach line [split [string trim [read $channel]] "\n"] {
  dict set replacements [lindex $line 0] [lrange $line 1 end]
}
close $channel
set channel [open $rules/banned_cells.txt r]
set banned [regexp -all -inline {\S+} [read $channel]]
close $channel
if {[llength $banned] == 0} {
  swap_loss_fail "empty banned cell list"
}

source flow/delay_chain.tcl

# Slack through each three-input cell, before any swap
set kept_slacks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned || ![dict exists $replacements $master]} {
    continue
  }
  if {[llength [dict get $replacements $master]] == 1 || [signal_inputs [$inst getMaster]] == 1} {
    continue
  }
  set out_pin [sta::find_pin [$inst getName]/X]
  if {$out_pin eq "" || $out_pin eq "NULL"} {
    swap_loss_fail "no output pin X on [$inst getName]"
  }
  set through [get_property $out_pin slack_max]
  if {$through eq "" || ![string is double -strict $through]} {
    swap_loss_fail "no slack through [$inst getName]"
  }
  lappend kept_slacks [list $through [$inst getName]]
}

set swapped 0
set kept 0
set chained 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $banned} {
    continue
  }
  if {![dict exists $replacements $master]} {
    swap_loss_fail "no replacement for $master"
  }
  set cells [dict get $replacements $master]
  if {[llength $cells] != 1 && [signal_inputs [$inst getMaster]] == 1} {
    incr chained [delay_chain [ord::get_db_block] $inst $cells]
    incr swapped
    continue
  }
  if {[llength $cells] != 1} {
    incr kept
    continue
  }
  $inst setDoNotTouch 0
  replace_cell [$inst getName] [lindex $cells 0]
  incr swapped
}
if {$swapped == 0} {
  swap_loss_fail "no banned instance was swapped"
}
if {[llength $kept_slacks] != $kept} {
  swap_loss_fail "[llength $kept_slacks] slacks for $kept kept cells"
}

# -----------------------------------------------------------------------------
# The same endpoints after the swaps
# -----------------------------------------------------------------------------

set losses {}
foreach {pin slack} $worst_pins {
  # Names hold brackets, so the pin is found by its exact name; an endpoint
  # that is no instance pin is an output port.
  set object [sta::find_pin $pin]
  if {$object eq "" || $object eq "NULL"} {
    set object [sta::find_port $pin]
  }
  if {$object eq "" || $object eq "NULL"} {
    swap_loss_fail "endpoint $pin not found after the swaps"
  }
  set now [get_property $object slack_max]
  if {$now eq "" || ![string is double -strict $now]} {
    swap_loss_fail "no slack after the swaps at $pin"
  }
  lappend losses [list [expr {$slack - $now}] $pin $slack $now]
}
set losses [lsort -real -index 0 $losses]
set largest [lindex $losses end]
set median  [lindex $losses [expr {[llength $losses] / 2}] 0]

# Slack of the last measured endpoint, against which the kept cells count
set last_measured [lindex $worst_pins end]
set kept_on_paths 0
foreach item $kept_slacks {
  if {[lindex $item 0] <= $last_measured} {
    incr kept_on_paths
  }
}

set file [open $output w]
puts $file "Swap loss at ss, func mode, raised extraction tables, slack in ns"
puts $file [format "%-34s %8d" swapped_instances $swapped]
puts $file [format "%-34s %8d" chained_delay_gates_added $chained]
puts $file [format "%-34s %8d" three_input_cells_kept $kept]
puts $file [format "%-34s %8.3f" last_measured_slack $last_measured]
puts $file [format "%-34s %8d" kept_at_or_below_last_measured $kept_on_paths]
foreach item [lsort -real -index 0 $kept_slacks] {
  puts $file [format "kept %-48s %8.3f" [lindex $item 1] [lindex $item 0]]
}
puts $file [format "%-34s %8d" endpoints $count]
puts $file [format "%-34s %8.3f" worst_slack_before [lindex $worst_pins 1]]
puts $file [format "%-34s %8.3f" largest_loss [lindex $largest 0]]
puts $file [format "%-34s %8.3f" median_loss $median]
puts $file "largest at [lindex $largest 1], [format %.3f [lindex $largest 2]] before, [format %.3f [lindex $largest 3]] after"
close $file
puts "swap_loss: [format %.3f [lindex $largest 0]] ns largest over $count endpoints, $swapped swapped"
