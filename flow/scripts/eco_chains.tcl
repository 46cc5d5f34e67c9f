# Scan chains and engine channel of the ECO's layout
source $::env(SCRIPTS_DIR)/load.tcl

read_db $::env(CHAINS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Domains of the released chains, by chain
set domains [dict create]
set handle [open $::env(CHAINS_RELEASED)]
foreach line [lrange [split [string trim [read $handle]] \n] 1 end] {
  dict set domains [lindex $line 0] [lindex $line 1]
}
close $handle

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Walk each chain from its scan_out back to its scan_in through buffers and inverters
set lines [list [format "%-6s %-8s %7s  %-40s  %s" chain domain length first last]]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set flops {}
  for {set step 0} {$step < 5000} {incr step} {
    if {[llength [lmap bterm [$net getBTerms] {expr {[$bterm getName] eq "scan_in\[$chain\]" ? 1 : [continue]}}]]} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      error "eco chains: chain $chain breaks at net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      lappend flops [$inst getName]
      set net [[$inst findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      error "eco chains: chain $chain reaches [$inst getName] ($master)"
    }
  }
  set flops [lreverse $flops]
  lappend lines [format "%-6s %-8s %7d  %-40s  %s" $chain [dict get $domains $chain] [llength $flops] \
    [lindex $flops 0] [lindex $flops end]]
  puts "eco chains: chain $chain [llength $flops] flops"
}
set handle [open $::env(CHAINS_REPORT) w]
puts $handle [join $lines \n]
close $handle

# The engine channel in microns, for the pictures
lassign [dict get [unit_spans $::env(MACRO_HALO_X)] u_engine] west east
set core [$block getCoreArea]
set handle [open $::env(CHAINS_REGION) w]
puts $handle [format "%.2f %.2f %.2f %.2f" [expr {double($west) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
  [expr {double($east) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
close $handle
