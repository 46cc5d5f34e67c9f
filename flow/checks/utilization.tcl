# Utilization of the core and aspect of the die, the outline that the
# neighbours see
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb [setting CHECK_ODB ""]
if {$odb eq "" || ![file readable $odb]} {
  puts "utilization: FAIL, cannot read database '$odb' (set CHECK_ODB)"
  exit 1
}
set target [setting CORE_UTILIZATION 52]
set tolerance [setting UTIL_TOLERANCE 3]
set aspect [setting ASPECT_RATIO 5]
set aspect_tolerance [setting ASPECT_TOLERANCE_PCT 1]
read_db $odb
puts "utilization: $odb"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
if {$width <= 0 || $height <= 0 || $die_width <= 0 || $die_height <= 0} {
  puts "utilization: FAIL, the database has no core or die area"
  exit 1
}

# Sum cells, taps and macros; fill is left out
set cells 0.0
set taps 0.0
set macros 0.0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macros [expr {$macros + $area}]
  } elseif {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
    incr fill
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set taps [expr {$taps + $area}]
  } else {
    set cells [expr {$cells + $area}]
  }
}
set utilization [expr {100.0 * ($cells + $taps + $macros) / ($width * $height)}]
set ratio [expr {$die_width / $die_height}]
puts [format "  die %.2f x %.2f um" $die_width $die_height]
puts [format "  core %.2f x %.2f um, cells %.1f um2, taps %.1f um2, macros %.1f um2, %d fill cells left out" \
  $width $height $cells $taps $macros $fill]

set failures 0
set ok [expr {abs($utilization - $target) <= $tolerance}]
puts [format "  %-4s  utilization %.2f%%, target %s%% +- %s" [expr {$ok ? "ok" : "FAIL"}] $utilization $target $tolerance]
incr failures [expr {!$ok}]
set ok [expr {abs($ratio - $aspect) <= $aspect * $aspect_tolerance / 100.0}]
puts [format "  %-4s  die aspect %.3f:1, target %s:1 +- %s%%" [expr {$ok ? "ok" : "FAIL"}] $ratio $aspect $aspect_tolerance]
incr failures [expr {!$ok}]

if {$failures} {
  puts "utilization: FAIL"
  exit 1
}
puts "utilization: PASS"
