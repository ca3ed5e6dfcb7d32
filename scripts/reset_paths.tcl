# =============================================================================
# reset_paths.tcl
# Reset pin paths to outputs and the held bank
# =============================================================================

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

set layout    $::env(RESET_PATHS_DEF)
set lefs      [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(SRAM_LEF_FILES)]
set libraries [list $::env(SLOW_LIB_FILES) {*}$::env(SRAM_LIB_FILES)]
foreach path [list $layout constraints/func.sdc {*}$lefs {*}$libraries] {
  if {![file readable $path]} {
    puts "FAIL  cannot read $path"
    exit 1
  }
}

# Paths through asynchronous set and clear pins are left out of timing by
# default, and a reset that acts at once reaches the outputs only through them.
sta::set_preset_clr_arcs_enabled 1

foreach lef $lefs {
  read_lef $lef
}
read_def $layout
foreach library $libraries {
  read_liberty $library
}
read_sdc constraints/func.sdc

# -----------------------------------------------------------------------------
# Held bank pins
# -----------------------------------------------------------------------------

# Every input of the bank's flops and of its clock gate except the clock
set held_cells [get_cells -quiet {u_ring/u_held.q* u_ring/u_held.u_gate.*}]
set held_pins  {}
foreach cell $held_cells {
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
      lappend held_pins $pin
    }
  }
}
puts "held bank: [llength $held_cells] cells, [llength $held_pins] input pins"
if {[llength $held_cells] == 0 || [llength $held_pins] == 0} {
  puts "FAIL  no held bank cells in $layout"
  exit 1
}

# -----------------------------------------------------------------------------
# Paths from each reset pin
# -----------------------------------------------------------------------------

set failures 0
foreach port_name {core_rst_n ring_rst_n} {
  set port [get_ports -quiet $port_name]
  if {[llength $port] == 0} {
    puts "FAIL  no port $port_name"
    exit 1
  }

  # The pin must still reach the first stage of its synchronizers, or the
  # search below would pass on a graph that lost the pin.
  set registers [find_timing_paths -from $port -to [all_registers -data_pins] -unconstrained \
                   -group_path_count 100000 -endpoint_path_count 1]
  set first_stages {}
  set others       {}
  foreach path_end $registers {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[string match {u_*_reset_sync.stage1_q*/D} $endpoint]} {
      lappend first_stages $endpoint
    } else {
      lappend others $endpoint
    }
  }
  puts "$port_name: [llength $first_stages] first stages reached: [lsort $first_stages]"
  puts "$port_name: [llength $others] other register pins reached"
  if {[llength $first_stages] == 0} {
    puts "FAIL  $port_name reaches no synchronizer, so the search cannot be trusted"
    incr failures
  }
  if {[llength $others] > 0} {
    puts "FAIL  $port_name reaches registers past the first stage, such as [lrange [lsort $others] 0 4]"
    incr failures
  }

  set outputs [find_timing_paths -from $port -to [all_outputs] -unconstrained \
                 -group_path_count 100000 -endpoint_path_count 1]
  puts "$port_name: [llength $outputs] output ports reached"
  if {[llength $outputs] > 0} {
    report_checks -from $port -to [all_outputs] -unconstrained -group_path_count 5 \
      -endpoint_path_count 1 -format end
    incr failures
  }

  set held [find_timing_paths -from $port -to $held_pins -unconstrained \
              -group_path_count 100000 -endpoint_path_count 1]
  puts "$port_name: [llength $held] held bank pins reached"
  if {[llength $held] > 0} {
    report_checks -from $port -to $held_pins -unconstrained -group_path_count 5 \
      -endpoint_path_count 1 -format end
    incr failures
  }
}

if {$failures > 0} {
  puts "RESET PATHS FAIL ($failures)"
  exit 1
}
puts "RESET PATHS PASS"
