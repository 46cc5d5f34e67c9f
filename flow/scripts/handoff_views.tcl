# Hand-off netlists, abstract LEF and port table
set odb $::env(HANDOFF_ODB)
set out $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set design $::env(DESIGN_NAME)
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Write both netlists without taps and fill, as the final stage does
set removed [list $::env(TAP_CELL) {*}$::env(FILL_CELLS)]
write_verilog -remove_cells $removed $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $removed $out/${design}_pg.v
puts "handoff_views: wrote $design.v and ${design}_pg.v"

# Cover every occupied layer with one obstruction over the whole outline.
# Without the flag the LEF repeats every routed shape (about 4 MB here).
write_abstract_lef -bloat_occupied_layers $out/$design.lef
puts "handoff_views: wrote $design.lef"

# List each port with its side, layer and place on the edge
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}
set die [$block getDieArea]
set handle [open $work/ports.tsv w]
puts $handle [join {port direction use side layer x_um y_um offset_um} \t]
set bterms {}
foreach bterm [$block getBTerms] {
  dict set bterms [$bterm getName] $bterm
}
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set side ""
      if {[$box xMin] == [$die xMin] && [$box xMax] == [$die xMax]} {
        set side across
      } elseif {[$box yMax] == [$die yMax]} {
        set side north
      } elseif {[$box yMin] == [$die yMin]} {
        set side south
      } elseif {[$box xMin] == [$die xMin]} {
        set side west
      } elseif {[$box xMax] == [$die xMax]} {
        set side east
      } else {
        puts "handoff_views: FAIL, pin $name does not touch the die edge"
        exit 1
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set offset [expr {$side in {north south} ? $x - [$die xMin] : $y - [$die yMin]}]
      puts $handle [join [list $name [string tolower [$bterm getIoType]] [string tolower [$bterm getSigType]] \
        $side [[$box getTechLayer] getName] [um $x] [um $y] [um $offset]] \t]
    }
  }
}
close $handle
puts "handoff_views: wrote ports.tsv, [llength [$block getBTerms]] ports"

# Trace each chain in the database: from scan_in through buffers and inverters
# to the next SI pin, from each flop's QN to the next, and on to scan_out
proc next_stage {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set failed 0
set traced {}
set most [llength [$block getInsts]]
set bits [lsort -integer [lmap bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} continue
  set bit
}]]
foreach bit $bits {
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  set length 0
  set first ""
  set last ""
  while {1} {
    set stages [next_stage $net]
    set flops [lsearch -all -inline -index 0 $stages flop]
    set ports [lsearch -all -inline -index 0 $stages port]
    if {[llength $flops] == 1} {
      set inst [lindex $flops 0 1]
      incr length
      if {$first eq ""} {
        set first [$inst getName]
      }
      set last [$inst getName]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $length > $most} {
        puts "handoff_views: FAIL, chain $bit breaks after [$inst getName]"
        incr failed
        break
      }
    } elseif {[llength $flops] == 0 && [lsearch -exact $ports [list port "scan_out\[$bit\]"]] >= 0} {
      # The last flop may also drive a functional output, as the DAC registers do
      break
    } else {
      puts "handoff_views: FAIL, chain $bit forks or ends after $length flops: $stages"
      incr failed
      break
    }
  }
  dict set traced $bit [list $length $first $last]
}

set handle [open $work/scan.tsv w]
puts $handle [join {chain length first last} \t]
dict for {bit row} $traced {
  puts $handle [join [list $bit {*}$row] \t]
}
close $handle
set total [tcl::mathop::+ {*}[lmap {bit row} $traced {lindex $row 0}]]
puts "handoff_views: traced [dict size $traced] scan chains, $total flops"
exit [expr {$failed ? 1 : 0}]
