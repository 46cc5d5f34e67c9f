# Flow rules through placement
FLOW_DIR   := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
include $(FLOW_DIR)/config.mk

BUILD_DIR  ?= build/flow
RESULTS    := $(BUILD_DIR)/results
REPORTS    := $(BUILD_DIR)/reports
LOGS       := $(BUILD_DIR)/logs
OBJECTS    := $(BUILD_DIR)/objects
SCRIPTS    := $(FLOW_DIR)/scripts
SDC_FUNC   ?= constraints/func.sdc
SDC_SHIFT  ?= constraints/shift.sdc
PYTHON     ?= python3
SIGNOFF    ?= signoff
SIGNOFF_CONFIG ?= signoff/helvite_dpd.toml
LIMITS_FILE ?= signoff/helvite_dpd.limits.toml

VERILOG_FILES       := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
VERILOG_INCLUDE_DIRS := $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1])).get("inc", [])))' $(DESIGN_JSON))

export DESIGN_NAME CORR_DEPTH THREADS VERILOG_FILES VERILOG_INCLUDE_DIRS
export SLOW_LIBS FAST_LIBS TYP_LIBS TECH_LEF SC_LEFS MACRO_LEFS PLATFORM_DIR
export CLOCK_PERIOD_PS DFF_LIB DONT_USE_CELLS CLOCK_GATE_CELL CLOCK_GATE_MIN ABC_SCRIPT ADDER_MAP_FILE
export EXTRA_MAP_FILE LATCH_MAP_FILE TIEHI_CELL TIELO_CELL MIN_BUF_CELL KEEP_UNITS
export DIE_AREA CORE_AREA CORE_UTILIZATION ASPECT_RATIO MACRO_HALO_X MACRO_HALO_Y CENTRAL_WIDTH_MIN REGION_WIDTH_MIN
export PIN_HOR_LAYER PIN_VER_LAYER TAP_CELL TAP_DISTANCE
export PDN_STRAP_PITCH PDN_M7_PITCH PDN_M8_PITCH
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_STRIPE_UM REPAIR_TIMING_PLACE SETUP_SLACK_MARGIN UTIL_TOLERANCE
export SDC_FUNC SDC_SHIFT LIMITS_FILE
export PYTHON_EXE ?= python3
export RESULTS_DIR := $(abspath $(RESULTS))
export REPORTS_DIR := $(abspath $(REPORTS))
export OBJECTS_DIR := $(abspath $(OBJECTS))
export SCRIPTS_DIR := $(abspath $(SCRIPTS))
export FLOW_CHECKS_DIR := $(abspath $(FLOW_DIR)/checks)

# Settings that each stage depends on
SYNTH_VARS     := DESIGN_NAME CORR_DEPTH VT_LIST CLOCK_PERIOD_PS DFF_LIB DONT_USE_CELLS CLOCK_GATE_CELL \
                  CLOCK_GATE_MIN ABC_SCRIPT ADDER_MAP_FILE EXTRA_MAP_FILE LATCH_MAP_FILE TIEHI_CELL TIELO_CELL \
                  MIN_BUF_CELL KEEP_UNITS SYNTH_YOSYS_THREADS
FLOORPLAN_VARS := DIE_AREA CORE_AREA CORE_UTILIZATION ASPECT_RATIO UTIL_TOLERANCE MACRO_HALO_X MACRO_HALO_Y CENTRAL_WIDTH_MIN \
                  REGION_WIDTH_MIN PIN_HOR_LAYER PIN_VER_LAYER TAP_CELL TAP_DISTANCE
PDN_VARS       := PDN_STRAP_PITCH PDN_M7_PITCH PDN_M8_PITCH
PLACE_VARS     := THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY PLACE_STRIPE_UM REPAIR_TIMING_PLACE SETUP_SLACK_MARGIN

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# Yosys's abc pass runs ABC on a pool of threads and builds the netlist in the
# order the runs end, so two syntheses of the same inputs gave different
# netlists (the same cell counts, 37,586 lines apart), and so different
# layouts. One thread makes synthesis repeat exactly.
SYNTH_YOSYS_THREADS := 1
YOSYS    := yosys -q

# Content stamp: rewritten only when the hash of its inputs changes, so
# that a stage reruns when the content of an input changes, not its date.
# Each stamp waits for the stage before it, so that it hashes the new result.
define stamp
	@mkdir -p $(OBJECTS)
	@{ sha256sum $(2) | cut -c1-64; printf '%s\n' $(foreach v,$(3),'$(v)=$($(v))'); } | sha256sum > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

FORCE:
.PHONY: FORCE flow-tcl gate-check-negative flowcheck-negative synth floorplan pdn scan global_place place report early flowcheck ci-flow flow-clean \
        scan-sim

$(OBJECTS)/synth.stamp: FORCE
	$(call stamp,$@,$(DESIGN_JSON) $(VERILOG_FILES) $(SCRIPTS)/synth.tcl $(SCRIPTS)/gate_check.tcl,$(SYNTH_VARS))
$(OBJECTS)/floorplan.stamp: $(RESULTS)/1_synth.v FORCE
	$(call stamp,$@,$(RESULTS)/1_synth.v $(SCRIPTS)/load.tcl $(SCRIPTS)/floorplan.tcl,$(FLOORPLAN_VARS))
$(OBJECTS)/pdn.stamp: $(RESULTS)/2_1_floorplan.odb FORCE
	$(call stamp,$@,$(RESULTS)/2_1_floorplan.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/pdn.tcl,$(PDN_VARS))
$(OBJECTS)/scan.stamp: $(RESULTS)/2_2_pdn.odb FORCE
	$(call stamp,$@,$(RESULTS)/2_2_pdn.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/scan_swap.tcl,)
$(OBJECTS)/global_place.stamp: $(RESULTS)/2_3_scan.odb FORCE
	$(call stamp,$@,$(RESULTS)/2_3_scan.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/global_place.tcl $(SCRIPTS)/scan_stitch.tcl $(SDC_FUNC),$(PLACE_VARS))
$(OBJECTS)/place.stamp: $(RESULTS)/3_1_global_place.odb FORCE
	$(call stamp,$@,$(RESULTS)/3_1_global_place.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/place.tcl $(SDC_FUNC),$(PLACE_VARS))
$(OBJECTS)/report.stamp: $(RESULTS)/3_2_place.odb FORCE
	$(call stamp,$@,$(RESULTS)/3_2_place.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/report.tcl $(SCRIPTS)/picture.py $(SDC_FUNC),)

# Stages
$(RESULTS)/1_synth.v: $(OBJECTS)/synth.stamp
	@mkdir -p $(RESULTS) $(REPORTS) $(LOGS)
	@echo "synth: $(DESIGN_NAME), $(words $(VERILOG_FILES)) files"
	YOSYS_MAX_THREADS=$(SYNTH_YOSYS_THREADS) $(YOSYS) -l $(LOGS)/1_synth.log -c $(SCRIPTS)/synth.tcl

$(RESULTS)/2_1_floorplan.odb: $(OBJECTS)/floorplan.stamp
	$(OPENROAD) -log $(LOGS)/2_1_floorplan.log $(SCRIPTS)/floorplan.tcl
$(RESULTS)/2_2_pdn.odb: $(OBJECTS)/pdn.stamp
	$(OPENROAD) -log $(LOGS)/2_2_pdn.log $(SCRIPTS)/pdn.tcl
$(RESULTS)/2_3_scan.odb: $(OBJECTS)/scan.stamp
	$(OPENROAD) -log $(LOGS)/2_3_scan.log $(SCRIPTS)/scan_swap.tcl
$(RESULTS)/3_1_global_place.odb: $(OBJECTS)/global_place.stamp
	$(OPENROAD) -log $(LOGS)/3_1_global_place.log $(SCRIPTS)/global_place.tcl
$(RESULTS)/3_2_place.odb: $(OBJECTS)/place.stamp
	$(OPENROAD) -log $(LOGS)/3_2_place.log $(SCRIPTS)/place.tcl
$(REPORTS)/3_2_place_timing.rpt: $(OBJECTS)/report.stamp
	$(OPENROAD) -log $(LOGS)/3_3_report.log $(SCRIPTS)/report.tcl

synth: $(RESULTS)/1_synth.v
floorplan: $(RESULTS)/2_1_floorplan.odb
pdn: $(RESULTS)/2_2_pdn.odb
scan: $(RESULTS)/2_3_scan.odb
global_place: $(RESULTS)/3_1_global_place.odb
place: $(RESULTS)/3_2_place.odb
report: $(REPORTS)/3_2_place_timing.rpt

# Checks
EARLY_ODB ?= $(RESULTS)/3_2_place.odb
early: $(EARLY_ODB)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(EARLY_ODB) --out $(BUILD_DIR)/signoff_early -j $(THREADS)

CHECK_ODB ?= $(RESULTS)/3_2_place.odb
check_floorplan = CHECK_ODB=$(1) $(OPENROAD) -log $(LOGS)/$(2).log $(FLOW_DIR)/check_floorplan.tcl

# The check must refuse the floorplan before the scan swap
define check_negative
	@if $(call check_floorplan,$(RESULTS)/2_2_pdn.odb,flowcheck_negative) > /dev/null; then \
	  echo "flowcheck-negative: the check passed a design without scan flops"; exit 1; \
	else echo "flowcheck-negative: refused as expected ($(LOGS)/flowcheck_negative.log)"; fi
endef

flowcheck: $(CHECK_ODB)
	$(call check_floorplan,$(CHECK_ODB),flowcheck)

# The channel check must refuse a slice 3 cell moved into slice 2's channel
define check_negative_channel
	@if CHECK_STRAY=u_slice3 $(call check_floorplan,$(RESULTS)/3_1_global_place.odb,flowcheck_negative_channel) > /dev/null; then \
	  echo "flowcheck-negative: the channel check passed a stray cell"; exit 1; \
	else echo "flowcheck-negative: stray cell refused as expected ($(LOGS)/flowcheck_negative_channel.log)"; fi
endef

flowcheck-negative: $(RESULTS)/3_1_global_place.odb
	$(check_negative)
	$(check_negative_channel)

ci-flow: $(RESULTS)/3_1_global_place.odb gate-check-negative
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_1_global_place.odb --out $(BUILD_DIR)/signoff_early -j $(THREADS)
	$(call check_floorplan,$(RESULTS)/3_1_global_place.odb,flowcheck)
	$(check_negative)
	$(check_negative_channel)

# The gate check must refuse a flop with a reset behind an inferred clock gate
gate-check-negative:
	@mkdir -p $(LOGS)
	@if CHECKS_DIR=$(FLOW_DIR)/checks $(YOSYS) -l $(LOGS)/gate_check_negative.log -c $(FLOW_DIR)/checks/gate_reset_bad.tcl > /dev/null 2>&1; then \
	  echo "gate-check-negative: the gate check passed a gated flop with a reset"; exit 1; \
	else echo "gate-check-negative: refused as expected ($(LOGS)/gate_check_negative.log)"; fi

# Shift a pattern through every scan chain of the stitched netlist
SCAN_ODB ?= $(RESULTS)/3_1_global_place.odb
SCAN_SIM_DIR ?= $(BUILD_DIR)/scan_sim
scan-sim: $(SCAN_ODB)
	@mkdir -p $(SCAN_SIM_DIR)
	SCAN_ODB=$(SCAN_ODB) SCAN_NETLIST=$(SCAN_SIM_DIR)/helvite_dpd_scan.v \
	  $(OPENROAD) -log $(LOGS)/scan_netlist.log $(FLOW_DIR)/scan/write_netlist.tcl
	$(PYTHON) $(FLOW_DIR)/scan/scan_shift.py --netlist $(SCAN_SIM_DIR)/helvite_dpd_scan.v \
	  --chains $(REPORTS)/scan_chains.rpt --work $(SCAN_SIM_DIR) --jobs $(THREADS)

flow-clean:
	rm -rf $(BUILD_DIR)/results $(BUILD_DIR)/reports $(BUILD_DIR)/logs $(BUILD_DIR)/objects

# Run any OpenROAD script in the flow's environment
flow-tcl:
	$(OPENROAD) $(TCL)
