# =============================================================================
# handoff.tcl
# Netlists, abstract, parasitics, pins and SDC for the chip top
# =============================================================================

set design   $::env(DESIGN_NAME)
set handoff  $::env(HANDOFF_DIR)
set rules    $::env(HANDOFF_RULES)
file mkdir $handoff

foreach corner {max nom min} {
  set path $rules/rules.openrcx.sky130A.$corner.calibre
  if {![file readable $path]} {
    puts stderr "handoff: missing extraction rules $path"
    exit 1
  }
  set rules_file($corner) $path
}

read_db $::env(HANDOFF_DB)
read_liberty $::env(SLOW_LIB_FILES)
foreach lib $::env(SRAM_LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Netlists and abstract
# -----------------------------------------------------------------------------

write_verilog $handoff/$design.v
write_verilog -include_pwr_gnd $handoff/$design.pg.v

# Every layer is blocked over the whole outline, so the top routes nothing
# across the block and reaches it only at its pins.
write_abstract_lef -bloat_occupied_layers $handoff/$design.lef

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

foreach {corner rc} {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} {
  extract_parasitics -ext_model_file $rules_file($rc)
  write_spef $handoff/${design}_$corner.spef
}

# -----------------------------------------------------------------------------
# Pin table
# -----------------------------------------------------------------------------

# Edge, layer and centre of every signal pin, in um from the die origin
set dbu  [[ord::get_db_tech] getDbUnitsPerMicron]
set die  [$block getDieArea]
set rows {}
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$term getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    puts stderr "handoff: port [$term getName] has no single pin shape"
    exit 1
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box xMin] <= [$die xMin]} {
    set edge W
    set along $y
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge E
    set along $y
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge S
    set along $x
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge N
    set along $x
  } else {
    puts stderr "handoff: port [$term getName] is not on the die edge"
    exit 1
  }
  lappend rows [list $edge $along [$term getName] [[$box getTechLayer] getName] \
                  [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

set file [open $handoff/${design}_pins.txt w]
puts $file [format "%-22s %-4s %-5s %10s %10s" pin edge layer x_um y_um]
foreach edge {W N E S} {
  foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge along name layer x y
    puts $file [format "%-22s %-4s %-5s %10.3f %10.3f" $name $edge $layer $x $y]
  }
}
close $file
puts "handoff: [llength $rows] signal pins"

# -----------------------------------------------------------------------------
# Mode constraints
# -----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers, which
# the timer resolves to a register clock pin as each SDC is read. The written
# SDC names that pin and needs nothing else.
set ::clock_tree_built 1
read_spef $handoff/${design}_ss_100C_1v60.spef
foreach mode {func shift} {
  read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode {func shift} {
  write_sdc -mode $mode $handoff/${design}_$mode.sdc
}
