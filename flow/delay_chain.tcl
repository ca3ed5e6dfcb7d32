# =============================================================================
# delay_chain.tcl
# Banned delay gate replaced by a chain of allowed ones
# =============================================================================

# The instance keeps its name and input net and takes the first cell. Each
# further cell follows it on a new net, and the last one drives the
# original output net.
proc delay_chain {block inst cells} {
  set db   [ord::get_db]
  set name [$inst getName]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell $name [lindex $cells 0]
  $inst setDoNotTouch $kept

  set driver [$inst findITerm X]
  set output [$driver getNet]
  lassign [$inst getLocation] x y
  set index 0
  foreach cell [lrange $cells 1 end] {
    incr index
    set middle [odb::dbNet_create $block ${name}_eco_chain_net$index]
    $driver disconnect
    $driver connect $middle
    set next [odb::dbInst_create $block [$db findMaster $cell] ${name}_eco_chain$index]
    [$next findITerm A] connect $middle
    [$next findITerm X] connect $output
    $next setOrient [$inst getOrient]
    $next setLocation $x $y
    $next setPlacementStatus PLACED
    set driver [$next findITerm X]
  }
  return $index
}

# Signal inputs of a master
proc signal_inputs {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
