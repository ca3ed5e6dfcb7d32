# =============================================================================
# pins.tcl
# Block pins from the pin order file
# =============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# Pin order file
# -----------------------------------------------------------------------------

set patterns [dict create W {} N {} E {} S {}]
set edge ""
set file [open $::env(PIN_ORDER_CFG)]
foreach line [split [read $file] "\n"] {
  set line [string trim $line]
  if {[regexp {^#([NSEW])$} $line -> edge]} {
    continue
  }
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {$edge eq ""} {
    error "pin order pattern $line stands before the first edge"
  }
  dict lappend patterns $edge $line
}
close $file

set signal_ports {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] ni {POWER GROUND}} {
    lappend signal_ports [$term getName]
  }
}

set edge_ports [dict create]
set placed {}
dict for {edge edge_patterns} $patterns {
  dict set edge_ports $edge {}
  foreach pattern $edge_patterns {
    set matched [lsort -dictionary [lsearch -all -inline -regexp $signal_ports "^${pattern}\$"]]
    if {![llength $matched]} {
      error "pin order pattern $pattern matches no port"
    }
    dict lappend edge_ports $edge {*}$matched
    lappend placed {*}$matched
  }
}
foreach port $signal_ports {
  set count [llength [lsearch -all -exact $placed $port]]
  if {$count != 1} {
    error "port $port is listed $count times in the pin order file"
  }
}

# -----------------------------------------------------------------------------
# Edge regions
# -----------------------------------------------------------------------------

# The west port enters the middle band between the z-buffer and the depth
# windows. The east port and the south ports sit beside the east strip,
# which holds the hole fill, the output stage and the ring.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set splat_top     0
set window_bottom [[$block getDieArea] yMax]
set splat_right   0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[string match u_splat/* [$inst getName]]} {
    set splat_top   [expr {max($splat_top, [$box yMax])}]
    set splat_right [expr {max($splat_right, [$box xMax])}]
  } elseif {[string match u_project/u_dw_* [$inst getName]]} {
    set window_bottom [expr {min($window_bottom, [$box yMin])}]
  }
}
set core [$block getCoreArea]
set west_low    [expr {double($splat_top) / $dbu + $halo_y}]
set west_high   [expr {double($window_bottom) / $dbu - $halo_y}]
set east_low    [expr {double([$core yMin]) / $dbu}]
set east_high   [expr {double($window_bottom) / $dbu - $halo_y}]
set south_low   [expr {double($splat_right) / $dbu + $halo_x}]
set south_high  [expr {double([$core xMax]) / $dbu}]

# -----------------------------------------------------------------------------
# Clock pin
# -----------------------------------------------------------------------------

# core_clk enters between z-buffer banks 2 and 3, below the die centre.
place_pin -pin_name core_clk -layer $::env(IO_PLACER_V) -location [list $::env(CORE_CLK_PIN_X) 0] \
  -force_to_die_boundary
dict set edge_ports S [lsearch -all -inline -not -exact [dict get $edge_ports S] core_clk]

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

# The pin placer sets each edge's group by the netlist, so a build that
# must keep a released abstract's pins places each pin on its shape there.
if {[info exists ::env(PIN_PLACEMENT_LEF)]} {
  set lef [open $::env(PIN_PLACEMENT_LEF)]
  set pin ""
  set shapes [dict create]
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
      set layer ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      dict lappend shapes $pin [list $layer $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    }
  }
  close $lef
  # The shapes are copied exactly, since the pin placer would round a
  # shape's size up and push it past the die edge.
  set tech [ord::get_db_tech]
  foreach port $signal_ports {
    if {![dict exists $shapes $port] || [llength [dict get $shapes $port]] != 1} {
      error "port $port has no single shape in $::env(PIN_PLACEMENT_LEF)"
    }
    lassign [lindex [dict get $shapes $port] 0] layer x1 y1 x2 y2
    set bterm [$block findBTerm $port]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
      [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
    $bpin setPlacementStatus PLACED
  }
  puts "Pins placed from $::env(PIN_PLACEMENT_LEF): [llength $signal_ports]"
} else {
  set_io_pin_constraint -region left:$west_low-$west_high     -pin_names [dict get $edge_ports W] -group -order
  set_io_pin_constraint -region top:*                         -pin_names [dict get $edge_ports N] -group -order
  set_io_pin_constraint -region right:$east_low-$east_high    -pin_names [dict get $edge_ports E] -group -order
  set_io_pin_constraint -region bottom:$south_low-$south_high -pin_names [dict get $edge_ports S] -group -order

  place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -min_distance $::env(IO_MIN_DISTANCE)
}
