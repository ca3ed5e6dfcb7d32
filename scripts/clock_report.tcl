# =============================================================================
# clock_report.tcl
# Insertion delay and skew by group of clock sinks
# =============================================================================

# -----------------------------------------------------------------------------
# Database and corner
# -----------------------------------------------------------------------------

proc clock_report_fail {message} {
  puts stderr "clock_report: $message"
  exit 1
}

# Lines of the report go to the log and, when CLOCK_REPORT names a file, are
# appended to it, so that several sessions can fill one summary.
proc report_line {text} {
  puts $text
  if {[info exists ::env(CLOCK_REPORT)] && $::env(CLOCK_REPORT) ne ""} {
    set channel [open $::env(CLOCK_REPORT) a]
    puts $channel $text
    close $channel
  }
}

set stage  [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set database $::env(RESULTS)/$stage/$::env(DESIGN_NAME).odb

switch $corner {
  slow    { set cell_lib $::env(SLOW_LIB_FILES); set rules $::env(RCX_RULES_MAX); set spef_side max }
  fast    { set cell_lib $::env(FAST_LIB_FILES); set rules $::env(RCX_RULES_MIN); set spef_side min }
  default { clock_report_fail "corner $corner is neither slow nor fast" }
}
foreach file [list $database $cell_lib {*}$::env(SRAM_LIB_FILES) constraints/func.sdc] {
  if {![file readable $file]} {
    clock_report_fail "missing input $file"
  }
}

# One corner a session, so that no arrival mixes the libraries
read_db $database
read_liberty $cell_lib
foreach lib $::env(SRAM_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# The final stage has its own extracted parasitics, and earlier stages are
# estimated from placement with the same corner's rules.
if {$stage eq "final"} {
  set spef $::env(RESULTS)/final/$::env(DESIGN_NAME)_$spef_side.spef
  if {![file readable $spef]} {
    clock_report_fail "missing parasitics $spef"
  }
  read_spef $spef
} else {
  set_extraction_rules_file $rules
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Clock networks
# -----------------------------------------------------------------------------

# Each clock is followed from its port through buffers, inverters and clock
# gates to the sinks. A sink is an SRAM clock pin, a register behind no
# gate, or a register behind a gate, which counts against that gate.
set block [ord::get_db_block]
set sinks  [dict create]
set cells  [dict create]
set gates  [dict create]
set levels [dict create]

foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![$clock is_propagated]} {
    clock_report_fail "$clock_name is not propagated"
  }
  set port [$block findBTerm [get_name [lindex [$clock sources] 0]]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    clock_report_fail "$clock_name has no port net"
  }
  dict set cells $clock_name 0
  dict set gates $clock_name 0
  dict set levels $clock_name 0
  set pending [list [list [$port getNet] "" 0]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending entry]
    lassign $entry net gate depth
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [$inst getMaster]
      set pin    [$inst getName]/[[$iterm getMTerm] getName]
      if {[$master getType] eq "CORE_ANTENNACELL"} {
        continue
      }
      if {[$master isBlock]} {
        set group sram
      } elseif {[string match *dlclkp* [$master getName]]} {
        dict incr gates $clock_name
        lappend pending [list [[$inst findITerm GCLK] getNet] [$inst getName] [expr {$depth + 1}]]
        continue
      } elseif {[$master isSequential]} {
        set group [expr {$gate eq "" ? "plain" : "gated"}]
      } else {
        set library_cell [sta::find_liberty_cell [$master getName]]
        if {$library_cell eq "" || !([$library_cell is_buffer] || [$library_cell is_inverter])} {
          clock_report_fail "$clock_name reaches $pin, which is neither buffer, gate nor sink"
        }
        dict incr cells $clock_name
        if {$depth + 1 > [dict get $levels $clock_name]} {
          dict set levels $clock_name [expr {$depth + 1}]
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] $gate [expr {$depth + 1}]]
          }
        }
        continue
      }
      dict lappend sinks $clock_name [list $pin $group $gate]
    }
  }
  if {[dict get $cells $clock_name] == 0} {
    clock_report_fail "$clock_name has no tree"
  }
}

# -----------------------------------------------------------------------------
# Insertion delay by group
# -----------------------------------------------------------------------------

# Late rising arrival at each sink, in ns, with the SDC's derates, as the
# port budgets count it
proc sink_latency {name} {
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    clock_report_fail "sink $name is not in the timing graph"
  }
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    clock_report_fail "sink $name has no clock arrival"
  }
  return [expr {[$path arrival] * 1e9}]
}

proc latency_row {label values} {
  set count [llength $values]
  set low   [tcl::mathfunc::min {*}$values]
  set high  [tcl::mathfunc::max {*}$values]
  set mean  [expr {[tcl::mathop::+ {*}$values] / $count}]
  report_line [format "%-56s %6d %7.3f %7.3f %7.3f %7.3f" $label $count $low $mean $high [expr {$high - $low}]]
  return $mean
}

set latency [dict create]
dict for {clock_name members} $sinks {
  foreach member $members {
    lassign $member pin group gate
    set value [sink_latency $pin]
    if {$clock_name eq "ring_clk"} {
      dict lappend latency ring_clk/tree $value
    } else {
      dict lappend latency $clock_name/$group $value
      if {$group eq "gated"} {
        dict lappend latency gate/$gate $value
      }
    }
    if {$group ne "sram"} {
      dict lappend latency $clock_name/registers $value
    }
  }
}

foreach group {core_clk/plain core_clk/sram core_clk/gated ring_clk/tree} {
  if {![dict exists $latency $group]} {
    clock_report_fail "group $group has no sinks"
  }
}

report_line [format "Clock insertion delay at %s, %s stage, in ns" $corner $stage]
report_line [format "%-56s %6s %7s %7s %7s %7s" group sinks min mean max skew]
set group_means [dict create]
foreach {group label} {
  core_clk/plain     "core_clk registers behind no gate"
  core_clk/sram      "core_clk SRAM clock pins"
  core_clk/gated     "core_clk registers behind gates"
  core_clk/registers "core_clk all registers"
  ring_clk/tree      "ring_clk all sinks"
} {
  dict set group_means $group [latency_row $label [dict get $latency $group]]
}
set means [lmap group {core_clk/plain core_clk/sram core_clk/gated} {dict get $group_means $group}]
report_line [format "%-56s %6s %7s %7s %7s %7.3f" "core_clk group means apart" "" "" "" "" \
        [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]

report_line ""
report_line [format "%-56s %6s %6s %6s" "clock tree" cells gates levels]
foreach clock_name [dict keys $cells] {
  report_line [format "%-56s %6d %6d %6d" $clock_name [dict get $cells $clock_name] [dict get $gates $clock_name] \
          [dict get $levels $clock_name]]
}

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

if {![info exists ::env(CLOCK_GATES)] || $::env(CLOCK_GATES)} {
  report_line ""
  report_line [format "%-56s %6s %7s %7s %7s %7s" "core_clk gate" sinks min mean max skew]
  set rows {}
  dict for {key values} $latency {
    if {[string match gate/* $key]} {
      lappend rows [list [string range $key 5 end] $values [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
  foreach row [lsort -real -index 2 $rows] {
    latency_row [lindex $row 0] [lindex $row 1]
  }
}
