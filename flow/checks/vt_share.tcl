# SLVT share of standard cells
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set design [setting CHECK_DESIGN ""]
set limit [setting SLVT_MAX_PCT 35]
if {$design eq "" || ![file readable $design]} {
  puts "vt_share: FAIL, cannot read '$design' (set CHECK_DESIGN to an .odb or a Verilog netlist)"
  exit 1
}
puts "vt_share: $design"

# List the master of every instance
set masters {}
if {[string match *.odb $design]} {
  read_db $design
  foreach inst [[ord::get_db_block] getInsts] {
    lappend masters [[$inst getMaster] getName]
  }
} else {
  set handle [open $design]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $line -> master]} {
      lappend masters $master
    }
  }
  close $handle
}

# Count the kit's cells by threshold; fill, decaps and taps are left out
set total 0
set skipped 0
array set count {R 0 L 0 SL 0}
foreach master $masters {
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    continue
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    incr skipped
    continue
  }
  incr count($vt)
  incr total
}
if {$total == 0} {
  puts "vt_share: FAIL, no standard cells found"
  exit 1
}
set share [expr {100.0 * $count(SL) / $total}]
puts [format "  %d standard cells: %d SLVT, %d LVT, %d RVT; %d fill and tap cells left out" \
  $total $count(SL) $count(L) $count(R) $skipped]
if {$share > $limit} {
  puts [format "  FAIL  SLVT share %.2f%%, limit %s%%" $share $limit]
  puts "vt_share: FAIL"
  exit 1
}
puts [format "  ok    SLVT share %.2f%%, limit %s%%" $share $limit]
puts "vt_share: PASS"
