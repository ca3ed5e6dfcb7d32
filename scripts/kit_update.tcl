# =============================================================================
# kit_update.tcl
# Derives the kit update's banned cells and RC rules
# =============================================================================
#
# tclsh scripts/kit_update.tcl OUT_DIR
# Reads the installed kit only, or the slow Liberty named by
# KIT_UPDATE_LIBERTY. Writes OUT_DIR/banned_cells.txt, dont_use.txt,
# replacements.txt, dlygate_delays.txt, kit_update.log and
# rules.openrcx.sky130A.{min,nom,max}.calibre.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh kit_update.tcl OUT_DIR"
  exit 2
}
set out_dir [lindex $argv 0]
file mkdir $out_dir
set log [open $out_dir/kit_update.log w]

proc note {text} {
  puts $text
  puts $::log $text
}

proc fail {text} {
  puts stderr "kit_update: $text"
  puts $::log "FAIL $text"
  close $::log
  exit 1
}

set pdk_root  [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set slow_lib  $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
if {[info exists env(KIT_UPDATE_LIBERTY)] && $env(KIT_UPDATE_LIBERTY) ne ""} {
  set slow_lib $env(KIT_UPDATE_LIBERTY)
}
set platform  $flow_home/platforms/sky130hd/config.mk
set rc_dir    $pdk_root/sky130A/libs.tech/openlane

proc read_text {path} {
  if {![file readable $path]} {
    fail "missing kit file $path"
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# -----------------------------------------------------------------------------
# Cells of the slow Liberty
# -----------------------------------------------------------------------------

set liberty [read_text $slow_lib]
set names {}
foreach {match name} [regexp -all -inline {cell \("(sky130_fd_sc_hd__[a-z0-9_]+)"\)} $liberty] {
  lappend names $name
}
if {[llength $names] < 100} {
  fail "only [llength $names] cells read from $slow_lib"
}
note "kit_update: [llength $names] cells in $slow_lib"

set config [read_text $platform]
if {![regexp {export DONT_USE_CELLS \+= \\\n((?:[^\n]*\\\n)*[^\n]*)} $config -> kit_list]} {
  fail "no DONT_USE_CELLS in $platform"
}
set kit_dont_use [regexp -all -inline {sky130_fd_sc_hd__[a-z0-9_]+} $kit_list]

# Cells of one family (stem_DRIVE), as a list of {drive name} by drive
proc family {names stem} {
  set found {}
  foreach name $names {
    if {[regexp "__${stem}_(\[0-9\]+)\$" $name -> drive]} {
      lappend found [list $drive $name]
    }
  }
  return [lsort -integer -index 0 $found]
}

set banned {}
set replacements {}

# -----------------------------------------------------------------------------
# Three-input XOR and XNOR, every drive
# -----------------------------------------------------------------------------

# Each one is rebuilt as a two-input XOR into a two-input XOR or XNOR of the
# largest drive that does not exceed its own.
set xor2  [family $names xor2]
set xnor2 [family $names xnor2]
if {[llength $xor2] == 0 || [llength $xnor2] == 0} {
  fail "no two-input XOR or XNOR to rebuild the three-input cells from"
}

proc drive_at_most {cells drive} {
  set best [lindex $cells 0 1]
  foreach entry $cells {
    if {[lindex $entry 0] <= $drive} {
      set best [lindex $entry 1]
    }
  }
  return $best
}

set three_input {}
foreach stem {xor3 xnor3} {
  foreach entry [family $names $stem] {
    lassign $entry drive name
    lappend three_input $name
    lappend banned $name
    set first [drive_at_most $xor2 $drive]
    set second [drive_at_most [expr {$stem eq "xor3" ? $xor2 : $xnor2}] $drive]
    lappend replacements [list $name $first $second]
  }
}
if {[llength $three_input] == 0} {
  fail "no xor3 or xnor3 cell in the Liberty"
}
note "kit_update: three-input XOR and XNOR: [join $three_input { }]"

# -----------------------------------------------------------------------------
# Smallest drive of the clock buffer and the clock inverter
# -----------------------------------------------------------------------------

foreach stem {clkbuf clkinv} {
  set cells [family $names $stem]
  if {[llength $cells] < 2} {
    fail "fewer than two $stem drives in the Liberty"
  }
  set drives {}
  foreach entry $cells {
    lappend drives [lindex $entry 0]
  }
  set smallest [lindex $cells 0 1]
  set next ""
  foreach entry [lrange $cells 1 end] {
    if {[lindex $entry 1] ni $kit_dont_use} {
      set next [lindex $entry 1]
      break
    }
  }
  if {$next eq ""} {
    fail "no allowed $stem drive above $smallest"
  }
  lappend banned $smallest
  lappend replacements [list $smallest $next]
  note "kit_update: $stem drives [join $drives {, }], smallest $smallest, replaced by $next"
}

# -----------------------------------------------------------------------------
# Two slowest delay gates
# -----------------------------------------------------------------------------

# Delay is the mean of cell_rise and cell_fall, interpolated in each table at
# one input slew and one load. Both lie inside the index range of every
# delay gate, near what a hold buffer sees.
set delay_slew 0.10
set delay_load 0.005

proc cell_block {liberty name} {
  set start [string first "cell (\"$name\")" $liberty]
  set next [string first "\n    cell (" $liberty [expr {$start + 10}]]
  if {$next < 0} {
    set next [string length $liberty]
  }
  return [string range $liberty $start $next]
}

proc numbers {text} {
  set values {}
  foreach field [split [string map {\" "" " " "" "\\" "" "\n" ""} $text] ","] {
    if {![string is double -strict $field]} {
      return {}
    }
    lappend values $field
  }
  return $values
}

# Lower index and weight of value within a sorted index list
proc bracket {index value} {
  for {set i 0} {$i < [llength $index] - 1} {incr i} {
    set low [lindex $index $i]
    set high [lindex $index [expr {$i + 1}]]
    if {$value >= $low && $value <= $high} {
      return [list $i [expr {($value - $low) / ($high - $low)}]]
    }
  }
  return {}
}

# Table delay at the stated slew and load, with the index values around them
proc table_delay {block kind} {
  set start [string first "$kind (" $block]
  if {$start < 0} {
    return {}
  }
  set close [string first "\}" $block $start]
  set table [string range $block $start $close]
  if {![regexp {index_1\s*\(\s*"([^"]*)"} $table -> slew_text] ||
      ![regexp {index_2\s*\(\s*"([^"]*)"} $table -> load_text] ||
      ![regexp {values\s*\((.*)\)} $table -> value_text]} {
    return {}
  }
  set slews [numbers $slew_text]
  set loads [numbers $load_text]
  set rows {}
  foreach row [regexp -all -inline {"[^"]*"} $value_text] {
    lappend rows [numbers $row]
  }
  set slew_at [bracket $slews $::delay_slew]
  set load_at [bracket $loads $::delay_load]
  if {$slew_at eq "" || $load_at eq "" || [llength $rows] != [llength $slews]} {
    return {}
  }
  lassign $slew_at i u
  lassign $load_at j v
  set d00 [lindex $rows $i $j]
  set d01 [lindex $rows $i [expr {$j + 1}]]
  set d10 [lindex $rows [expr {$i + 1}] $j]
  set d11 [lindex $rows [expr {$i + 1}] [expr {$j + 1}]]
  if {"" in [list $d00 $d01 $d10 $d11]} {
    return {}
  }
  set delay [expr {(1 - $u) * (1 - $v) * $d00 + (1 - $u) * $v * $d01 + $u * (1 - $v) * $d10 + $u * $v * $d11}]
  set around [format "slew %s..%s ns, load %s..%s pF" [lindex $slews $i] [lindex $slews [expr {$i + 1}]] \
                [lindex $loads $j] [lindex $loads [expr {$j + 1}]]]
  return [list $delay $around]
}

note [format "kit_update: delay gates timed at slew %.3f ns and load %.4f pF" $delay_slew $delay_load]
set delays {}
foreach name $names {
  if {![regexp {__dlygate[a-z0-9]+_[0-9]+$} $name]} {
    continue
  }
  set block [cell_block $liberty $name]
  set rise [table_delay $block cell_rise]
  set fall [table_delay $block cell_fall]
  if {$rise eq "" || $fall eq ""} {
    fail "no delay table read for $name at the stated slew and load"
  }
  set delay [expr {([lindex $rise 0] + [lindex $fall 0]) / 2.0}]
  lappend delays [list $name $delay]
  note [format "kit_update:   %-32s rise %.4f fall %.4f mean %.4f ns (rise table %s)" $name \
          [lindex $rise 0] [lindex $fall 0] $delay [lindex $rise 1]]
}
if {[llength $delays] < 3} {
  fail "fewer than three delay gates in the Liberty, so none would be left"
}
set delays [lsort -real -decreasing -index 1 $delays]
set allowed_delay ""
foreach entry [lrange $delays 2 end] {
  if {[lindex $entry 0] ni $kit_dont_use} {
    set allowed_delay [lindex $entry 0]
    break
  }
}
if {$allowed_delay eq ""} {
  fail "no allowed delay gate left"
}

# A banned delay gate becomes a chain of the slowest allowed one, as many as
# fit within its delay, so that no path gets slower and hold repair pads only
# the rest.
foreach entry $delays {
  dict set delay_of [lindex $entry 0] [lindex $entry 1]
}
foreach entry [lrange $delays 0 1] {
  lassign $entry name delay
  set length [expr {max(1, int(floor($delay / [dict get $delay_of $allowed_delay])))}]
  lappend banned $name
  lappend replacements [list $name {*}[lrepeat $length $allowed_delay]]
  note [format "kit_update: delay gate %s (%.4f ns) replaced by %d x %s (%.4f ns)" $name $delay $length \
          $allowed_delay [expr {$length * [dict get $delay_of $allowed_delay]}]]
}
note "kit_update: slowest delay gates [lindex $delays 0 0] and [lindex $delays 1 0]"

# -----------------------------------------------------------------------------
# Don't-use list: the kit's own and the banned cells
# -----------------------------------------------------------------------------

set channel [open $out_dir/banned_cells.txt w]
foreach name $banned {
  puts $channel $name
}
close $channel

set channel [open $out_dir/dont_use.txt w]
foreach name [lsort -unique [concat $kit_dont_use $banned]] {
  puts $channel $name
}
close $channel

set channel [open $out_dir/replacements.txt w]
foreach entry $replacements {
  puts $channel [join $entry " "]
}
close $channel

set channel [open $out_dir/dlygate_delays.txt w]
foreach entry $delays {
  puts $channel [format "%-34s %.4f" {*}$entry]
}
close $channel

# -----------------------------------------------------------------------------
# RC rules with raised capacitance
# -----------------------------------------------------------------------------

# Layer 1 of the rules is li1, 2 met1 and 3 met2 (x 1.12), and 4 to 6 are
# met3 to met5 (x 1.06). A DIST row holds spacing, coupling, fringe and
# resistance. RESOVER tables hold resistance alone and stay as they are.
foreach corner {min nom max} {
  set lines [split [read_text $rc_dir/rules.openrcx.sky130A.$corner.calibre] "\n"]
  set scale 1.0
  set scaled 0
  set result {}
  foreach line $lines {
    if {[regexp {^Metal ([0-9]+) (\S+)} $line -> layer table]} {
      set scale [expr {$layer <= 3 ? 1.12 : 1.06}]
      if {$table eq "RESOVER"} {
        set scale 1.0
      }
    }
    set fields [regexp -all -inline {\S+} $line]
    if {$scale != 1.0 && [llength $fields] == 4 && [string is double -strict [lindex $fields 0]] && [string is double -strict [lindex $fields 3]]} {
      lassign $fields spacing coupling fringe resistance
      set line [format "%s %g %g %s" $spacing [expr {$coupling * $scale}] [expr {$fringe * $scale}] $resistance]
      incr scaled
    }
    lappend result $line
  }
  if {$scaled < 100} {
    fail "only $scaled table rows scaled in the $corner rules"
  }
  set channel [open $out_dir/rules.openrcx.sky130A.$corner.calibre w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
  note "kit_update: $corner rules, $scaled capacitance rows scaled"
}

note "kit_update: [llength $banned] banned cells, [llength $kit_dont_use] from the kit's list, rules scaled into $out_dir"
close $log
