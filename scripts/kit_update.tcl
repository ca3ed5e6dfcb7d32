# =============================================================================
# kit_update.tcl
# Derives the kit update's banned cells and RC rules
# =============================================================================
#
# tclsh scripts/kit_update.tcl OUT_DIR
# Reads the installed kit only. Writes OUT_DIR/banned_cells.txt,
# OUT_DIR/dont_use.txt and OUT_DIR/rules.openrcx.sky130A.{min,nom,max}.calibre.

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh kit_update.tcl OUT_DIR"
  exit 2
}
set out_dir [lindex $argv 0]

set pdk_root  [expr {[info exists env(PDK_ROOT)] ? $env(PDK_ROOT) : "/opt/pdk"}]
set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
set slow_lib  $pdk_root/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set platform  $flow_home/platforms/sky130hd/config.mk
set rc_dir    $pdk_root/sky130A/libs.tech/openlane

proc read_text {path} {
  if {![file readable $path]} {
    puts stderr "kit_update: missing kit file $path"
    exit 1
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
  puts stderr "kit_update: only [llength $names] cells read from $slow_lib"
  exit 1
}

# Three-input XOR and XNOR, every drive
set banned {}
foreach name $names {
  if {[regexp {__x(n)?or3_[0-9]+$} $name]} {
    lappend banned $name
  }
}

# Smallest drive of the clock buffer and the clock inverter
proc smallest_drive {names stem} {
  set best ""
  set best_drive 1000
  foreach name $names {
    if {[regexp "__${stem}_(\[0-9\]+)\$" $name -> drive] && $drive < $best_drive} {
      set best $name
      set best_drive $drive
    }
  }
  if {$best eq ""} {
    puts stderr "kit_update: no $stem cell in the Liberty"
    exit 1
  }
  return $best
}
lappend banned [smallest_drive $names clkbuf]
lappend banned [smallest_drive $names clkinv]

# Two slowest delay gates
# The delay is the mean of cell_rise and cell_fall at the third slew and load
# index of each table, a mid-range point of the slow corner.
proc cell_block {liberty name} {
  set start [string first "cell (\"$name\")" $liberty]
  set next [string first "\n    cell (" $liberty [expr {$start + 10}]]
  if {$next < 0} {
    set next [string length $liberty]
  }
  return [string range $liberty $start $next]
}

proc table_point {block kind} {
  set start [string first "$kind (" $block]
  if {$start < 0} {
    return ""
  }
  set open [string first "values(" $block $start]
  set close [string first ");" $block $open]
  if {$open < 0 || $close < 0} {
    return ""
  }
  set rows [regexp -all -inline {"[^"]*"} [string range $block $open $close]]
  if {[llength $rows] < 3} {
    return ""
  }
  return [lindex [split [string trim [lindex $rows 2] {"}] ","] 2]
}

set delays {}
foreach name $names {
  if {![regexp {__dlygate[a-z0-9]+_[0-9]+$} $name]} {
    continue
  }
  set block [cell_block $liberty $name]
  set rise [table_point $block cell_rise]
  set fall [table_point $block cell_fall]
  if {$rise eq "" || $fall eq ""} {
    puts stderr "kit_update: no delay table read for $name"
    exit 1
  }
  lappend delays [list $name [expr {([string trim $rise] + [string trim $fall]) / 2.0}]]
}
if {[llength $delays] < 2} {
  puts stderr "kit_update: fewer than two delay gates in the Liberty"
  exit 1
}
set delays [lsort -real -decreasing -index 1 $delays]
foreach entry [lrange $delays 0 1] {
  lappend banned [lindex $entry 0]
}

# -----------------------------------------------------------------------------
# Don't-use list: the kit's own and the banned cells
# -----------------------------------------------------------------------------

set config [read_text $platform]
if {![regexp {export DONT_USE_CELLS \+= \\\n((?:[^\n]*\\\n)*[^\n]*)} $config -> kit_list]} {
  puts stderr "kit_update: no DONT_USE_CELLS in $platform"
  exit 1
}
set kit_dont_use [regexp -all -inline {sky130_fd_sc_hd__[a-z0-9_]+} $kit_list]

file mkdir $out_dir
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

set channel [open $out_dir/dlygate_delays.txt w]
foreach entry $delays {
  puts $channel [format "%-34s %.4f" {*}$entry]
}
close $channel

# -----------------------------------------------------------------------------
# RC rules with raised capacitance
# -----------------------------------------------------------------------------
# Layer 1 of the rules is li1, 2 met1 and 3 met2 (x 1.12); 4 to 6 are met3
# to met5 (x 1.06). Columns of a DIST row: spacing, coupling, fringe, resistance.
# RESOVER tables hold resistance alone and stay as they are.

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
    puts stderr "kit_update: only $scaled table rows scaled in the $corner rules"
    exit 1
  }
  set channel [open $out_dir/rules.openrcx.sky130A.$corner.calibre w]
  puts -nonewline $channel [join $result "\n"]
  close $channel
}

puts "kit_update: [llength $banned] banned cells, [llength $kit_dont_use] from the kit's list, rules scaled into $out_dir"
