# Every signal net with two or more pins has detailed wires
#
# Sourced by eco_route.tcl on the routed database in its session, or run alone
# on CHECK_ODB. The detailed router leaves a net without guides open and counts
# no marker for it, so the stage checks for nets without wires itself.
proc unrouted_signal_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend names [$net getName]
    }
  }
  return $names
}

if {[info exists ::env(CHECK_ODB)]} {
  read_db $::env(CHECK_ODB)
  set names [unrouted_signal_nets]
  puts "routed_nets: $::env(CHECK_ODB): [llength $names] signal nets without wires [lrange $names 0 4]"
  if {[llength $names]} {
    puts "routed_nets: FAIL"
    exit 1
  }
  puts "routed_nets: PASS"
}
