# Flow rules from clock tree synthesis to GDS

# Clock tree and repair
HOLD_SLACK_MARGIN ?= 10

# Routing
MIN_CLK_ROUTING_LAYER ?= M4
ROUTING_ADJUSTMENT_M2 ?= 0.30
ROUTING_ADJUSTMENT    ?= 0.25
DETAILED_ROUTE_END_ITERATION ?= 40

# Engineering change after routing: slew at SS, then hold at FF
ECO_SLEW_MARGIN ?= 30
ECO_HOLD_MARGIN ?= 8
# Hold is repaired at FF, then at TT in func and in shift, where the first routed
# sign-off run found a -0.2 ps and a -13 ps miss
ECO_SHIFT_HOLD_MARGIN ?= 8

# Fill and stream out
FILL_CELLS      ?= $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
KLAYOUT_TECH    ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES       ?= $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY ?= fake.*

export HOLD_SLACK_MARGIN MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT_M2 ROUTING_ADJUSTMENT DETAILED_ROUTE_END_ITERATION
export ECO_SLEW_MARGIN ECO_HOLD_MARGIN
export FILL_CELLS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY FLOW_HOME

CTS_VARS   := THREADS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN
HOLD_VARS  := THREADS HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER
GRT_VARS   := THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT_M2 ROUTING_ADJUSTMENT \
              SETUP_SLACK_MARGIN
DRT_VARS   := MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION
ECO_VARS   := THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT_M2 ROUTING_ADJUSTMENT \
              DETAILED_ROUTE_END_ITERATION ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_SHIFT_HOLD_MARGIN
FINAL_VARS := FILL_CELLS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY

.PHONY: layout-picture cts hold eco global_route detail_route final route-clean

$(OBJECTS)/cts.stamp: $(RESULTS)/3_2_place.odb FORCE
	$(call stamp,$@,$(RESULTS)/3_2_place.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/cts.tcl $(SDC_FUNC),$(CTS_VARS))
$(OBJECTS)/hold.stamp: $(RESULTS)/4_1_cts.odb FORCE
	$(call stamp,$@,$(RESULTS)/4_1_cts.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/hold.tcl $(SDC_FUNC) $(SDC_SHIFT),$(HOLD_VARS))
$(OBJECTS)/global_route.stamp: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$(RESULTS)/4_cts.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/global_route.tcl $(SDC_FUNC),$(GRT_VARS))
$(OBJECTS)/detail_route.stamp: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$(RESULTS)/5_1_grt.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/detail_route.tcl,$(DRT_VARS))
$(OBJECTS)/eco.stamp: $(RESULTS)/5_2_route.odb FORCE
	$(call stamp,$@,$(RESULTS)/5_2_route.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS),$(ECO_VARS))
$(OBJECTS)/final.stamp: $(RESULTS)/5_3_eco.odb FORCE
	$(call stamp,$@,$(RESULTS)/5_3_eco.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/final.tcl,$(FINAL_VARS))

# Stages
$(RESULTS)/4_1_cts.odb: $(OBJECTS)/cts.stamp
	$(OPENROAD) -log $(LOGS)/4_1_cts.log $(SCRIPTS)/cts.tcl

# Hold at the fast corner alone, first in func, then in shift
$(RESULTS)/4_cts.odb: $(OBJECTS)/hold.stamp
	HOLD_SDC=$(SDC_FUNC) HOLD_IN=4_1_cts.odb HOLD_OUT=4_2_hold_func.odb \
	  $(OPENROAD) -log $(LOGS)/4_2_hold_func.log $(SCRIPTS)/hold.tcl
	HOLD_SDC=$(SDC_SHIFT) HOLD_IN=4_2_hold_func.odb HOLD_OUT=4_cts.odb \
	  $(OPENROAD) -log $(LOGS)/4_3_hold_shift.log $(SCRIPTS)/hold.tcl
$(RESULTS)/5_1_grt.odb: $(OBJECTS)/global_route.stamp
	$(OPENROAD) -log $(LOGS)/5_1_grt.log $(SCRIPTS)/global_route.tcl
$(RESULTS)/5_2_route.odb: $(OBJECTS)/detail_route.stamp
	$(OPENROAD) -log $(LOGS)/5_2_route.log $(SCRIPTS)/detail_route.tcl

$(RESULTS)/5_3_eco.odb: $(OBJECTS)/eco.stamp
	ECO_KIND=slew ECO_IN=5_2_route.odb ECO_OUT=5_3_eco_slew.odb \
	  $(OPENROAD) -log $(LOGS)/5_3_eco_slew.log $(SCRIPTS)/eco.tcl
	ECO_KIND=hold ECO_CORNER=fast ECO_SDC=$(SDC_FUNC) ECO_IN=5_3_eco_slew.odb ECO_OUT=5_3_eco_hold_func.odb \
	  $(OPENROAD) -log $(LOGS)/5_3_eco_hold_func.log $(SCRIPTS)/eco.tcl
	ECO_KIND=hold ECO_CORNER=typical ECO_SDC=$(SDC_FUNC) ECO_IN=5_3_eco_hold_func.odb ECO_OUT=5_3_eco_hold_tt.odb \
	  $(OPENROAD) -log $(LOGS)/5_3_eco_hold_tt.log $(SCRIPTS)/eco.tcl
	ECO_KIND=hold ECO_CORNER=typical ECO_SDC=$(SDC_SHIFT) ECO_HOLD_MARGIN=$(ECO_SHIFT_HOLD_MARGIN) \
	  ECO_IN=5_3_eco_hold_tt.odb ECO_OUT=5_3_eco_hold.odb \
	  $(OPENROAD) -log $(LOGS)/5_3_eco_hold_shift.log $(SCRIPTS)/eco.tcl
	$(OPENROAD) -log $(LOGS)/5_3_eco_route.log $(SCRIPTS)/eco_route.tcl

# The final stage writes the database, DEF, netlist and GDS together
$(RESULTS)/6_final.odb: $(OBJECTS)/final.stamp
	$(OPENROAD) -log $(LOGS)/6_final.log $(SCRIPTS)/final.tcl
$(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.def: $(RESULTS)/6_final.odb

# Picture of the routed layout from the GDS (M2 blue, M3 red, M4 green, M5 orange;
# the SRAMs' cells are empty in the GDS and show blank)
$(REPORTS)/6_final.png: $(RESULTS)/6_final.gds $(SCRIPTS)/layout_picture.py
	$(PYTHON_EXE) $(SCRIPTS)/layout_picture.py $(RESULTS)/6_final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp $@

layout-picture: $(REPORTS)/6_final.png

cts: $(RESULTS)/4_cts.odb
hold: $(RESULTS)/4_cts.odb
global_route: $(RESULTS)/5_1_grt.odb
detail_route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_3_eco.odb
final: $(RESULTS)/6_final.gds

route-clean:
	rm -f $(RESULTS)/4_*.odb $(RESULTS)/5_*.odb $(RESULTS)/6_final.* $(OBJECTS)/cts.stamp $(OBJECTS)/hold.stamp $(OBJECTS)/global_route.stamp \
	  $(OBJECTS)/detail_route.stamp $(OBJECTS)/eco.stamp $(OBJECTS)/final.stamp
