[tasks]
survivor
negative

[options]
mode prove
multiclock on
negative: expect fail

[engines]
abc pdr

[script]
read_slang --single-unit dpd_sync.sv dpd_load.sv load_mutant.sv load_pair.sv --top load_pair
survivor: read_verilog -formal load_check.v
negative: read_verilog -formal -DFREE_REQUEST load_check.v
prep -top load_check
zinit -all

[files]
@ROOT@/rtl/dpd_sync.sv
@ROOT@/rtl/dpd_load.sv
@ROOT@/tb/formal/load_pair.sv
@ROOT@/tb/formal/load_check.v
load_mutant.sv
