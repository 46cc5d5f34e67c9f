# Synthesis
yosys -import

set top $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

# Read cells and macros as black boxes
foreach lib $::env(SLOW_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read the RTL
set slang_args [list --top $top --keep-hierarchy --ignore-assertions]
if {$::env(CORR_DEPTH) ne ""} {
  lappend slang_args -G CORR_DEPTH=$::env(CORR_DEPTH)
}
foreach dir $::env(VERILOG_INCLUDE_DIRS) {
  lappend slang_args -I$dir
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# Keep the placement units for the count
set modules [split [string trim [tee -q -s result.string select -list-mod =*]] "\n"]
foreach unit $::env(KEEP_UNITS) {
  foreach module $modules {
    if {$module eq $unit || [string match "$unit\$*" $module]} {
      setattr -mod -set keep_hierarchy 1 $module
    }
  }
}

# Generic synthesis
set synth_args [list -top $top -flatten -noabc]
if {$::env(EXTRA_MAP_FILE) ne ""} {
  lappend synth_args -extra-map $::env(EXTRA_MAP_FILE)
}
synth {*}$synth_args
opt -purge

# Map adders only when a map is given
if {$::env(ADDER_MAP_FILE) ne ""} {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
techmap -map $::env(LATCH_MAP_FILE)

# Turn the folded resets of the handshake response back into data
# The receivers' response registers have no reset, but synthesis folds the
# zero of the engine's response multiplexer into a reset that acts only while
# they are enabled. Making it data again lets them be gated as registers
# without a reset, and keeps the gate check below strict for every other one.
dffunmap -srst-only w:eng_hs_rdata w:eng_hs_error w:dsp_hs_rdata w:dsp_hs_error %u %u %u %ci1:+\[Q\] {t:$_SDFFCE_*} %i

# Infer clock gates from register enables
lassign [split $::env(CLOCK_GATE_CELL)] gate_cell
clockgate -pos $gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN)
source [file join $::env(SCRIPTS_DIR) gate_check.tcl]
check_gated_resets

# Map flops
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dont_use
opt

# Map logic for the clock period
set constr [file join $::env(OBJECTS_DIR) abc.constr]
set handle [open $constr w]
puts $handle "set_driving_cell [lindex $::env(MIN_BUF_CELL) 0]"
puts $handle "set_load 3.898"
close $handle
set lib_args {}
foreach lib $::env(SLOW_LIBS) {
  lappend lib_args -liberty $lib
}
abc -script $::env(ABC_SCRIPT) {*}$lib_args {*}$dont_use -constr $constr -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge

# Put wires and cells in name order. abc and splitnets leave them in an order
# that changed from one run of the same inputs to the next, and the names that
# rename gives below, and so the layout, followed that order.
sort

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)
insbuf -buf {*}$::env(MIN_BUF_CELL)

# Report cells by unit
tee -o $reports/synth_check.rpt check
tee -o $reports/synth_cells_by_unit.rpt stat {*}$lib_args

# Name every cell after its unit, so that the layout can find the units
yosys rename -wire -suffix _reg t:DFF* t:SDF*
sort
yosys rename -enumerate

# Flatten for layout
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
check -assert -mapped
tee -o $reports/synth_cells.rpt stat {*}$lib_args

write_verilog -noexpr -nohex -nodec -noattr $results/1_synth.v
