# =============================================================================
# scan.tcl
# Scan flop swap ahead of chain stitching
# =============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives no net"
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

# Every flop becomes its mux-D twin (dfxtp to sdfxtp, edfxtp to sedfxtp).
# The twin has two more pins, so the flop is rebuilt under its own name. SCE
# joins scan_en, and SCD joins D until the chains are stitched, so the flop
# captures the same value in both modes meanwhile.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9]+)$} $master_name -> kind]} {
    continue
  }
  set scan_master [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$scan_master eq "NULL"} {
    error "$master_name has no scan twin"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {[dict exists $nets D]} {
    [$scan_flop findITerm SCD] connect [dict get $nets D]
  } else {
    [$scan_flop findITerm SCD] connect $scan_enable
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# Gates inferred by synthesis come with SCE tied low. Shift needs every gate
# open, so each tied SCE is joined to scan_en, and tie cells left without a
# load are removed.
set joined 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SCE]
  set tie_net [$test_enable getNet]
  if {$tie_net eq $scan_enable} {
    continue
  }
  set drivers [lmap iterm [$tie_net getITerms] {
    expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]}
  }]
  if {$drivers ne {sky130_fd_sc_hd__conb_1}} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr joined
  if {[$tie_net getITermCount] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbNet_destroy $tie_net
    if {[lsearch -not [lmap iterm [$tie getITerms] {$iterm getNet}] NULL] < 0} {
      odb::dbInst_destroy $tie
    }
  }
}
puts "scan: $joined clock gates joined to scan_en"
