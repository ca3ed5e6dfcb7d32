# =============================================================================
# eco_counts.tcl
# Changes of the ECO layout against the frozen one
# =============================================================================
#
# tclsh scripts/eco_counts.tcl FROZEN_DEF ECO_DEF BANNED_CELLS LIMIT_PERCENT
#
# A standard cell is every instance of a sky130_fd_sc_hd cell except fill,
# decap and tap cells, which carry no function and are laid again around
# every change. Diodes count as standard cells. Each changed instance counts
# once: added or removed by name, resized when its cell differs (whether or
# not it moved too), and moved when only its place or orientation differs.

if {[llength $argv] != 4} {
  puts stderr "usage: tclsh eco_counts.tcl FROZEN_DEF ECO_DEF BANNED_CELLS LIMIT_PERCENT"
  exit 2
}
lassign $argv frozen_def eco_def banned_file limit

proc fail {text} {
  puts "ECO COUNTS FAIL: $text"
  exit 1
}

if {![string is double -strict $limit] || $limit <= 0} {
  fail "limit '$limit' is not a positive percentage"
}

# -----------------------------------------------------------------------------
# DEF components and pins
# -----------------------------------------------------------------------------

# Returns the die area, the components (name -> cell x y orient status) and
# the pins (name -> their statement with spaces made single). Reading ends
# at the nets, which the counts do not need.
proc read_def {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  set channel [open $path r]
  set section ""
  set statement ""
  set die ""
  set components [dict create]
  set pins [dict create]
  set seen {}
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$section eq ""} {
      if {[regexp {^DIEAREA (.*);} $line -> die]} {
        continue
      }
      if {[regexp {^(COMPONENTS|PINS) [0-9]+ ;} $line -> section]} {
        lappend seen $section
      } elseif {[regexp {^(SPECIALNETS|NETS) } $line]} {
        break
      }
      continue
    }
    if {$line eq "END $section"} {
      if {$statement ne ""} {
        fail "unfinished statement in $section of $path: $statement"
      }
      set section ""
      continue
    }
    append statement " " $line
    if {![string match "*;" $line]} {
      continue
    }
    set statement [regsub -all {\s+} [string trim $statement] " "]
    if {$section eq "COMPONENTS"} {
      if {![regexp {^- (\S+) (\S+) (.*);$} $statement -> name cell rest]} {
        fail "unparsed component in $path: $statement"
      }
      if {[regexp {\+ (PLACED|FIXED|COVER) \( (-?[0-9]+) (-?[0-9]+) \) (\S+)} $rest -> status x y orient]} {
        dict set components $name [list $cell $x $y $orient $status]
      } elseif {[regexp {\+ UNPLACED} $rest]} {
        dict set components $name [list $cell - - - UNPLACED]
      } else {
        fail "component without placement in $path: $statement"
      }
    } else {
      if {![regexp {^- (\S+) } $statement -> name]} {
        fail "unparsed pin in $path: $statement"
      }
      dict set pins $name $statement
    }
    set statement ""
  }
  close $channel
  if {$section ne ""} {
    fail "$path ends inside $section"
  }
  if {$die eq "" || "COMPONENTS" ni $seen || "PINS" ni $seen} {
    fail "$path lacks DIEAREA, COMPONENTS or PINS"
  }
  return [list $die $components $pins]
}

proc kind {cell} {
  if {[regexp {^sky130_fd_sc_hd__(fill|decap|tapvpwrvgnd)_} $cell]} {
    return filler
  }
  if {[string match sky130_fd_sc_hd__* $cell]} {
    return standard
  }
  return macro
}

if {![file readable $banned_file]} {
  fail "cannot read $banned_file"
}
set channel [open $banned_file r]
set banned [regexp -all -inline {\S+} [read $channel]]
close $channel
if {[llength $banned] == 0} {
  fail "empty banned cell list $banned_file"
}

lassign [read_def $frozen_def] frozen_die frozen_cells frozen_pins
lassign [read_def $eco_def] eco_die eco_cells eco_pins

# -----------------------------------------------------------------------------
# Counts
# -----------------------------------------------------------------------------

set counts [dict create banned 0 macros 0 pins 0 outline 0 added 0 removed 0 resized 0 resized_and_moved 0 moved 0]
set frozen_standard 0
set details {}

dict for {name cell} $eco_cells {
  if {[lindex $cell 0] in $banned} {
    dict incr counts banned
    lappend details "banned    $name [lindex $cell 0]"
  }
  if {![dict exists $frozen_cells $name] && [kind [lindex $cell 0]] eq "standard"} {
    dict incr counts added
  }
}

dict for {name cell} $frozen_cells {
  set type [kind [lindex $cell 0]]
  if {$type eq "filler"} {
    continue
  }
  set present [dict exists $eco_cells $name]
  if {$type eq "macro"} {
    if {!$present || [dict get $eco_cells $name] ne $cell} {
      dict incr counts macros
      lappend details "macro     $name"
    }
    continue
  }
  incr frozen_standard
  if {!$present} {
    dict incr counts removed
  } elseif {[lindex [dict get $eco_cells $name] 0] ne [lindex $cell 0]} {
    dict incr counts resized
    if {[lrange [dict get $eco_cells $name] 1 3] ne [lrange $cell 1 3]} {
      dict incr counts resized_and_moved
    }
  } elseif {[lrange [dict get $eco_cells $name] 1 3] ne [lrange $cell 1 3]} {
    dict incr counts moved
  }
}
dict for {name cell} $eco_cells {
  if {[kind [lindex $cell 0]] eq "macro" && ![dict exists $frozen_cells $name]} {
    dict incr counts macros
    lappend details "macro     $name added"
  }
}

foreach name [lsort -unique [concat [dict keys $frozen_pins] [dict keys $eco_pins]]] {
  if {![dict exists $frozen_pins $name] || ![dict exists $eco_pins $name] ||
      [dict get $frozen_pins $name] ne [dict get $eco_pins $name]} {
    dict incr counts pins
    lappend details "pin       $name"
  }
}
if {$frozen_die ne $eco_die} {
  dict set counts outline 1
  lappend details "outline   $frozen_die against $eco_die"
}

if {$frozen_standard == 0} {
  fail "no standard cells in $frozen_def"
}
set changed [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]
set share [expr {100.0 * $changed / $frozen_standard}]

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "%-32s %s" frozen_def $frozen_def]
puts [format "%-32s %s" eco_def $eco_def]
puts [format "%-32s %8d" frozen_standard_cells $frozen_standard]
foreach item {banned macros pins outline added removed resized resized_and_moved moved} {
  puts [format "%-32s %8d" $item [dict get $counts $item]]
}
puts [format "%-32s %8d" changed $changed]
puts [format "%-32s %8.2f  (limit %s)" changed_percent $share $limit]
foreach line [lrange $details 0 49] {
  puts "  $line"
}
if {[llength $details] > 50} {
  puts "  ... [expr {[llength $details] - 50}] more"
}

set misses 0
foreach item {banned macros pins outline} {
  if {[dict get $counts $item] > 0} {
    puts "MISS $item [dict get $counts $item]"
    incr misses
  }
}
if {$share > $limit} {
  puts [format "MISS changed %.2f%%" $share]
  incr misses
}
if {$misses > 0} {
  puts "ECO COUNTS FAIL: $misses misses"
  exit 1
}
puts "ECO COUNTS PASS"
