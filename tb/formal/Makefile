# Formal runs for the mutant survivors

ROOT := $(abspath ../..)
OUT  ?= build/formal

# OUT is taken from the project's root unless it is absolute
OUT_DIR := $(if $(filter /%,$(OUT)),$(OUT),$(ROOT)/$(OUT))

.PHONY: all clkgen load request

all: clkgen load request

# Each mutant copy must differ from the RTL in exactly the lines named, so
# that a pattern that no longer matches fails here instead of proving the
# unchanged RTL against itself.
define check_lines
	test "$$(diff $(1) $(2) | grep -c '^>')" -eq $(3) || { echo "mutation did not apply: $(2)"; exit 1; }
endef

# Survivor: the fr_phase toggle condition inverted (dpd_clkgen line 92).
# Negative: dac_rises from 'run & fr_phase' (line 82), which moves a stop.
clkgen:
	mkdir -p $(OUT_DIR)
	sed -e 's/^module dpd_clkgen /module dpd_clkgen_mutant /' \
	    -e '92s/(~dac_phase & (run | fr_phase))/(~dac_phase \& ~(run | fr_phase))/' \
	    $(ROOT)/rtl/dpd_clkgen.sv > $(OUT_DIR)/clkgen_survivor.sv
	$(call check_lines,$(ROOT)/rtl/dpd_clkgen.sv,$(OUT_DIR)/clkgen_survivor.sv,2)
	sed -e 's/^module dpd_clkgen /module dpd_clkgen_mutant /' \
	    -e '82s/(run | fr_phase)/(run \& fr_phase)/' \
	    $(ROOT)/rtl/dpd_clkgen.sv > $(OUT_DIR)/clkgen_negative.sv
	$(call check_lines,$(ROOT)/rtl/dpd_clkgen.sv,$(OUT_DIR)/clkgen_negative.sv,2)
	sed 's#@ROOT@#$(ROOT)#' clkgen.sby > $(OUT_DIR)/clkgen.sby
	cd $(OUT_DIR) && sby -j 2 -f clkgen.sby

# Survivor: bit 1 of the reset value of primed inverted (dpd_load line 58),
# proved equal while the request is low at the first edge after the reset.
# Negative: the same without that rule.
load:
	mkdir -p $(OUT_DIR)
	sed -e 's/^module dpd_load (/module dpd_load_mutant (/' \
	    -e "58s/primed <= '0;/primed <= 2'b10;/" \
	    $(ROOT)/rtl/dpd_load.sv > $(OUT_DIR)/load_mutant.sv
	$(call check_lines,$(ROOT)/rtl/dpd_load.sv,$(OUT_DIR)/load_mutant.sv,2)
	sed 's#@ROOT@#$(ROOT)#' load.sby > $(OUT_DIR)/load.sby
	cd $(OUT_DIR) && sby -j 2 -f load.sby

# The clock generator and AHB slave keep both requests low until the
# receivers have left reset, and every transfer ends after a lane reset, in
# two parts. ahb: from the first edge by which every flop of the slave has
# seen hclk_rst_n low until its READY synchronizer takes READY again, both
# requests are low, and HREADYOUT is never low for more than 16 edges, with
# receivers that arm only on a request seen low since their reset. Every flop
# of the slave takes its next state with or without the reset, a free choice
# per bit, at the first edge that samples hclk_rst_n low (reset_split.py).
# release: no such edge comes before either receiver leaves reset, and the
# receivers' resets and READY behave as ahb assumes. ahb_cover reaches a
# transfer to each side after a lane reset, and powerup checks the state that
# the tasks start from.
# Negatives: a slave that keeps its requests through rst_n (dpd_ahb line 267
# without '|| !lane_rst_n'), the slave before its lane reset synchronizer
# (every reader of lane_rst_n on lines 79 to 255 back on hclk_rst_n, and the
# requests dropped in HS_WAIT only, line 267), once for its requests and once
# for a transfer that never ends, and an hclk that may stop. ahb_old_control
# proves the old slave with every flop taking the reset at the same edge, so
# that its negatives fail through the free choice alone.

# The slave flat, with plain flops, for reset_split.py
AHB_FLAT = prep -top dpd_ahb; flatten; dffunmap; opt_clean -purge

request:
	mkdir -p $(OUT_DIR)
	sed -e '267s/((state == HS_WAIT \&\& channel_ack) || !lane_rst_n)/(state == HS_WAIT \&\& channel_ack)/' \
	    $(ROOT)/rtl/dpd_ahb.sv > $(OUT_DIR)/ahb_negative.sv
	$(call check_lines,$(ROOT)/rtl/dpd_ahb.sv,$(OUT_DIR)/ahb_negative.sv,1)
	sed -e '79s/~lane_rst_n/~hclk_rst_n/' \
	    -e '128s/!lane_rst_n/!hclk_rst_n/' \
	    -e '165s/\&\& lane_rst_n;/\&\& hclk_rst_n;/' \
	    -e '166s/!lane_rst_n/!hclk_rst_n/' \
	    -e '204s/\&\& lane_rst_n;/\&\& hclk_rst_n;/' \
	    -e '233s/!lane_rst_n/!hclk_rst_n/' \
	    -e '244s/!lane_rst_n/!hclk_rst_n/' \
	    -e '255s/!lane_rst_n/!hclk_rst_n/' \
	    -e '267s/((state == HS_WAIT \&\& channel_ack) || !lane_rst_n)/state == HS_WAIT \&\& (channel_ack || !hclk_rst_n)/' \
	    $(ROOT)/rtl/dpd_ahb.sv > $(OUT_DIR)/ahb_old.sv
	$(call check_lines,$(ROOT)/rtl/dpd_ahb.sv,$(OUT_DIR)/ahb_old.sv,9)
	yosys -q -p 'read_slang $(ROOT)/rtl/dpd_sync.sv $(ROOT)/rtl/dpd_ahb.sv --top dpd_ahb; $(AHB_FLAT); write_json $(OUT_DIR)/ahb.json'
	yosys -q -p 'read_slang $(ROOT)/rtl/dpd_sync.sv $(OUT_DIR)/ahb_negative.sv --top dpd_ahb; $(AHB_FLAT); write_json $(OUT_DIR)/ahb_negative.json'
	yosys -q -p 'read_slang $(ROOT)/rtl/dpd_sync.sv $(OUT_DIR)/ahb_old.sv --top dpd_ahb; $(AHB_FLAT); write_json $(OUT_DIR)/ahb_old.json'
	python3 reset_split.py $(OUT_DIR)/ahb.json $(OUT_DIR)/ahb_split.json
	python3 reset_split.py $(OUT_DIR)/ahb_negative.json $(OUT_DIR)/ahb_negative_split.json
	python3 reset_split.py $(OUT_DIR)/ahb_old.json $(OUT_DIR)/ahb_old_split.json
	sed 's#@ROOT@#$(ROOT)#' request.sby > $(OUT_DIR)/request.sby
	cd $(OUT_DIR) && sby -j 2 -f request.sby
