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

# The clock generator and AHB slave keep the load request low at the first
# edge after the load unit's reset, in two parts: ahb (the slave raises no
# request from the first edge that sees the hclk side of rst_n until one that
# sees it released with READY high) and release (no such edge comes before
# the load unit leaves reset). powerup checks the state both start from.
# Negatives: a slave that keeps its request through rst_n (dpd_ahb line 252
# without '|| !hclk_rst_n'), and an hclk that may stop.
request:
	mkdir -p $(OUT_DIR)
	sed -e '252s/(channel_ack || !hclk_rst_n)/(channel_ack)/' \
	    $(ROOT)/rtl/dpd_ahb.sv > $(OUT_DIR)/ahb_negative.sv
	$(call check_lines,$(ROOT)/rtl/dpd_ahb.sv,$(OUT_DIR)/ahb_negative.sv,1)
	sed 's#@ROOT@#$(ROOT)#' request.sby > $(OUT_DIR)/request.sby
	cd $(OUT_DIR) && sby -j 2 -f request.sby
