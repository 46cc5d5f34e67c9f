# Clock gate reset check

# Stop on a flop with a reset behind an inferred clock gate, which would miss
# its reset while the gate is closed
proc check_gated_resets {} {
  set gated [tee -q -s result.string select -list t:ICG* %co:+\[GCLK\] t:ICG* %d %co:+\[C\] t:ICG* %co:+\[GCLK\] %d]
  set flops [llength [split [string trim $gated] "\n"]]
  set gates [llength [split [string trim [tee -q -s result.string select -list t:ICG*]] "\n"]]
  if {$gates > 0 && $flops == 0} {
    error "gate check: $gates clock gates drive no flop that the check can trace; is the gate cell read?"
  }
  set reset [tee -q -s result.string select -list t:ICG* %co:+\[GCLK\] t:ICG* %d %co:+\[C\] \
    {t:$_SDFF_*} {t:$_SDFFE_*} {t:$_SDFFCE_*} {t:$_ADFF_*} {t:$_ADFFE_*} {t:$_DFFSR_*} %u %u %u %u %u %i]
  set reset [string trim $reset]
  if {$reset ne ""} {
    puts "gate check: FAIL, flops with a reset behind a clock gate: [lrange [split $reset "\n"] 0 9]"
    error "flops with a reset behind a clock gate"
  }
  puts "gate check: no flop behind a clock gate has a reset ($flops gated flops)"
}
