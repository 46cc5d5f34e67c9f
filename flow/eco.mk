# Functional ECO clip_guard on release 1.0
#
# The frozen RTL, bench and model stay as they are. The ECO's patches are
# applied to a copy under $(ECO_DIR), whose design.json names the copy.

ECO_NAME    ?= clip_guard
ECO_CONFIG  ?= signoff/helvite_dpd_$(ECO_NAME).toml
ECO_SRC     := eco/$(ECO_NAME)
ECO_DIR     := build/eco/$(ECO_NAME)
ECO_PATCHES := $(sort $(wildcard $(ECO_SRC)/*.patch))
ECO_NEW     := $(shell find $(ECO_SRC)/new -type f 2>/dev/null | sort)
ECO_COPIED  := $(VERILOG_FILES) $(shell find tb model -type f -not -path '*/__pycache__/*' | sort)

.PHONY: eco-copy eco-cases

$(ECO_DIR)/copy.stamp: FORCE
	@mkdir -p $(ECO_DIR)
	@{ sha256sum $(ECO_COPIED) $(ECO_PATCHES) $(ECO_NEW) $(ECO_SRC)/design.json; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(ECO_NAME) copy changed"; fi

# The copy: the frozen RTL, bench and model, the ECO's patches (patch -p1 from
# the copy's root) and its new files (under $(ECO_SRC)/new, by path)
$(ECO_DIR)/design.json: $(ECO_DIR)/copy.stamp
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model
	mkdir -p $(ECO_DIR)
	cp -r rtl tb model $(ECO_DIR)/
	rm -rf $(ECO_DIR)/model/__pycache__
	set -e; for p in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_DIR) < $$p; done
	if [ -d $(ECO_SRC)/new ]; then cp -r $(ECO_SRC)/new/. $(ECO_DIR)/; fi
	cp $(ECO_SRC)/design.json $@

eco-copy: $(ECO_DIR)/design.json

# The ECO's bench cases, from the copy's model, into tests/cases
eco-cases: $(ECO_DIR)/design.json
	$(PYTHON) $(ECO_DIR)/model/gen_cases.py

ifndef ECO_INNER
# The ECO's flow: the copy synthesized with the frozen settings, its logic
# difference against the released layout, and the change on that layout
ECO_BUILD    := $(ECO_DIR)/flow
ECO_RESULTS  := $(ECO_BUILD)/results
ECO_REPORTS  := $(ECO_BUILD)/reports
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_OBJECTS  := $(ECO_BUILD)/objects
ECO_PREFIX   ?= clip_guard
ECO_START    := $(RESULTS)/6_final.odb
ECO_OPENROAD = RESULTS_DIR=$(abspath $(ECO_RESULTS)) REPORTS_DIR=$(abspath $(ECO_REPORTS)) \
  OBJECTS_DIR=$(abspath $(ECO_OBJECTS)) $(OPENROAD)
# The engine's register map held in the handshake address register in half
# of the logic difference's patterns: random patterns almost never write one
# table entry, and the first ECO copied enables that missed such writes
# (runs/eco_clip_guard.rst, section Diagnosis)
ECO_DIRECTED ?= dsp_hs_addr=0x20,0x24,0x28,0x400-0x7fc/4
ECO_LIBERTY  := $(filter-out %fakeram_256x128.lib %fakeregfile_128x64.lib,$(SLOW_LIBS))
export ECO_PREFIX

.PHONY: eco-synth eco-diff eco-apply eco-route eco-final eco-flow eco-scan-sim eco-picture eco-frozen eco-frozen-check eco-handoff eco-handoff-doc

$(ECO_RESULTS)/1_synth.v: $(ECO_DIR)/design.json FORCE
	$(MAKE) --no-print-directory synth ECO_INNER=1 BUILD_DIR=$(ECO_BUILD) DESIGN_JSON=$(ECO_DIR)/design.json

$(ECO_OBJECTS)/diff.stamp: $(ECO_RESULTS)/1_synth.v $(RESULTS)/6_final.v FORCE
	$(call stamp,$@,$(RESULTS)/1_synth.v $(RESULTS)/6_final.v $(ECO_RESULTS)/1_synth.v $(SCRIPTS)/eco_diff.py,ECO_DIRECTED)
$(ECO_OBJECTS)/eco_plan.json: $(ECO_OBJECTS)/diff.stamp
	@mkdir -p $(ECO_REPORTS) $(ECO_LOGS)
	$(PYTHON) $(SCRIPTS)/eco_diff.py --frozen-synth $(RESULTS)/1_synth.v --layout $(RESULTS)/6_final.v \
	  --synth $(ECO_RESULTS)/1_synth.v --liberty $(ECO_LIBERTY) --plan $@ --report $(ECO_REPORTS)/eco_diff.rpt \
	  $(if $(ECO_DIRECTED),--directed $(ECO_DIRECTED)) \
	  > $(ECO_LOGS)/7_0_diff.log 2>&1 || { tail -n 30 $(ECO_LOGS)/7_0_diff.log; exit 1; }
	tail -n 4 $(ECO_LOGS)/7_0_diff.log

$(ECO_OBJECTS)/apply.stamp: $(ECO_OBJECTS)/eco_plan.json $(ECO_START) FORCE
	$(call stamp,$@,$(ECO_OBJECTS)/eco_plan.json $(ECO_START) $(SCRIPTS)/load.tcl $(SCRIPTS)/eco_apply.tcl,ECO_PREFIX MACRO_HALO_X)
$(ECO_RESULTS)/7_1_apply.odb: $(ECO_OBJECTS)/apply.stamp
	ECO_START=$(abspath $(ECO_START)) ECO_PLAN=$(abspath $(ECO_OBJECTS)/eco_plan.json) \
	  ECO_REMOVED=$(abspath $(ECO_REPORTS)/eco_removed.txt) ECO_SINKS=$(abspath $(ECO_REPORTS)/eco_sinks.txt) \
	  ECO_TOUCHED=$(abspath $(ECO_OBJECTS)/eco_touched.txt) ECO_KEPT=$(abspath $(ECO_OBJECTS)/eco_kept.txt) \
	  ECO_OUT=$(abspath $@) $(ECO_OPENROAD) -log $(ECO_LOGS)/7_1_apply.log $(SCRIPTS)/eco_apply.tcl

# Guides for the touched nets, then a route of the whole design from the kept
# guides, as the post-route change routes (its eco_route.tcl, in a folder of
# its own since it writes 5_3_eco.odb)
ECO_ROUTE1 := $(ECO_RESULTS)/route_patch
$(ECO_RESULTS)/7_2_guides.odb: $(ECO_RESULTS)/7_1_apply.odb
	ECO_TOUCHED=$(abspath $(ECO_OBJECTS)/eco_touched.txt) ECO_GUIDES_STEP=route \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/7_2_guides_route.log $(SCRIPTS)/eco_patch_guides.tcl
	ECO_TOUCHED=$(abspath $(ECO_OBJECTS)/eco_touched.txt) ECO_GUIDES_STEP=place \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/7_2_guides.log $(SCRIPTS)/eco_patch_guides.tcl
$(ECO_RESULTS)/7_3_route.odb: $(ECO_RESULTS)/7_2_guides.odb
	@mkdir -p $(ECO_ROUTE1)
	cp $< $(ECO_ROUTE1)/7_2_guides.odb
	echo 1 > $(ECO_ROUTE1)/7_2_guides.changed
	ECO_IN=7_2_guides.odb ECO_SESSIONS=7_2_guides RESULTS_DIR=$(abspath $(ECO_ROUTE1)) \
	  REPORTS_DIR=$(abspath $(ECO_REPORTS)) OBJECTS_DIR=$(abspath $(ECO_OBJECTS)) \
	  $(OPENROAD) -log $(ECO_LOGS)/7_3_route.log $(SCRIPTS)/eco_route.tcl
	mv $(ECO_ROUTE1)/5_3_eco.odb $@
	rm -f $(ECO_ROUTE1)/7_2_guides.odb

# Slew at SS and hold at FF, TT and SS in both modes on extracted parasitics,
# then the setup check, each session on the one before, and the route again
ECO_REPAIRS := 7_4_slew 7_4_ff_func 7_4_ff_shift 7_4_tt_func 7_4_tt_shift 7_4_ss_func 7_4_ss_shift 7_4_setup
eco_repair = ECO_KIND=$(1) ECO_CORNER=$(2) ECO_SDC=$(3) ECO_IN=$(4).odb ECO_OUT=$(5).odb \
  ECO_KEPT=$(abspath $(ECO_OBJECTS)/eco_kept.txt) $(ECO_OPENROAD) -log $(ECO_LOGS)/$(5).log $(SCRIPTS)/eco_patch_repair.tcl
$(ECO_RESULTS)/5_3_eco.odb: $(ECO_RESULTS)/7_3_route.odb
	$(call eco_repair,slew,slow,$(SDC_FUNC),7_3_route,7_4_slew)
	$(call eco_repair,hold,fast,$(SDC_FUNC),7_4_slew,7_4_ff_func)
	$(call eco_repair,hold,fast,$(SDC_SHIFT),7_4_ff_func,7_4_ff_shift)
	$(call eco_repair,hold,typical,$(SDC_FUNC),7_4_ff_shift,7_4_tt_func)
	$(call eco_repair,hold,typical,$(SDC_SHIFT),7_4_tt_func,7_4_tt_shift)
	$(call eco_repair,hold,slow,$(SDC_FUNC),7_4_tt_shift,7_4_ss_func)
	$(call eco_repair,hold,slow,$(SDC_SHIFT),7_4_ss_func,7_4_ss_shift)
	$(call eco_repair,setup,slow,$(SDC_FUNC),7_4_ss_shift,7_4_setup)
	ECO_IN=7_4_setup.odb ECO_SESSIONS="$(ECO_REPAIRS)" $(ECO_OPENROAD) -log $(ECO_LOGS)/7_5_route.log $(SCRIPTS)/eco_route.tcl

# Fill, final database, netlist, GDS and SPEF with the frozen final stage
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/5_3_eco.odb
	$(ECO_OPENROAD) -log $(ECO_LOGS)/6_final.log $(SCRIPTS)/final.tcl
$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb

# Chains of the ECO's layout, for the scan shift simulation, and the engine channel
$(ECO_REPORTS)/scan_chains.rpt $(ECO_REPORTS)/engine_region.txt: $(ECO_RESULTS)/6_final.odb $(SCRIPTS)/eco_chains.tcl
	CHAINS_ODB=$(abspath $(ECO_RESULTS)/6_final.odb) CHAINS_RELEASED=$(abspath $(REPORTS)/scan_chains.rpt) \
	  CHAINS_REPORT=$(abspath $(ECO_REPORTS)/scan_chains.rpt) CHAINS_REGION=$(abspath $(ECO_REPORTS)/engine_region.txt) \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/7_6_chains.log $(SCRIPTS)/eco_chains.tcl

# Shift a pattern through every chain of the ECO's netlist
# (not through the flow's scan-sim rule, whose prerequisite would rebuild the
# final database of release 1.0 in the ECO's folder)
eco-scan-sim: $(ECO_REPORTS)/scan_chains.rpt
	@mkdir -p $(ECO_BUILD)/scan_sim
	SCAN_ODB=$(ECO_RESULTS)/6_final.odb SCAN_NETLIST=$(ECO_BUILD)/scan_sim/helvite_dpd_scan.v \
	  $(ECO_OPENROAD) -log $(ECO_LOGS)/scan_netlist.log $(FLOW_DIR)/scan/write_netlist.tcl
	$(PYTHON) $(FLOW_DIR)/scan/scan_shift.py --netlist $(ECO_BUILD)/scan_sim/helvite_dpd_scan.v \
	  --chains $(ECO_REPORTS)/scan_chains.rpt --work $(ECO_BUILD)/scan_sim --jobs $(THREADS)

# The engine channel before and after the change
$(ECO_REPORTS)/engine_before.png: $(RESULTS)/6_final.gds $(ECO_REPORTS)/engine_region.txt $(SCRIPTS)/eco_picture.py
	$(PYTHON_EXE) $(SCRIPTS)/eco_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $@ $(ECO_REPORTS)/engine_region.txt
$(ECO_REPORTS)/engine_after.png: $(ECO_RESULTS)/6_final.gds $(ECO_REPORTS)/engine_region.txt $(SCRIPTS)/eco_picture.py
	$(PYTHON_EXE) $(SCRIPTS)/eco_picture.py $< $(PLATFORM_DIR)/KLayout/asap7.lyp $@ $(ECO_REPORTS)/engine_region.txt
eco-picture: $(ECO_REPORTS)/engine_before.png $(ECO_REPORTS)/engine_after.png

# The frozen-layout exceptions of the ECO's configuration, from this build
ECO_FROZEN = $(PYTHON) $(SCRIPTS)/eco_frozen.py --config $(ECO_CONFIG) --removed $(ECO_REPORTS)/eco_removed.txt \
  --sinks $(ECO_REPORTS)/eco_sinks.txt --difference $(ECO_REPORTS)/eco_diff.rpt
eco-frozen: $(ECO_RESULTS)/7_1_apply.odb
	$(ECO_FROZEN)
eco-frozen-check: $(ECO_RESULTS)/7_1_apply.odb
	$(ECO_FROZEN) --check

# Hand-off views of the ECO's final database, each read back
ECO_RUN ?= eco_clip_guard
eco-handoff:
	$(MAKE) --no-print-directory handoff HANDOFF_RESULTS=$(ECO_RESULTS) HANDOFF_DIR=build/handoff_eco \
	  HANDOFF_RUN=$(ECO_RUN) HANDOFF_SIGNOFF=build/signoff/eco HANDOFF_SIGNOFF_RUN=$(ECO_RUN) \
	  HANDOFF_SKEW_REPORT=$(ECO_REPORTS)/clock_skew.rpt
eco-handoff-doc: eco-handoff
	$(PYTHON) $(SCRIPTS)/handoff_figures.py --update doc/integration.rst --from build/handoff_eco/figures.rst

eco-synth: $(ECO_RESULTS)/1_synth.v
eco-diff: $(ECO_OBJECTS)/eco_plan.json
eco-apply: $(ECO_RESULTS)/7_1_apply.odb
eco-route: $(ECO_RESULTS)/5_3_eco.odb
eco-final: $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.spef
endif
