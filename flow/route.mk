# Flow rules from clock tree synthesis to GDS

# Clock tree and repair
CTS_LEAF_SINKS      ?= 20
CTS_BRANCH_FANOUT   ?= 10
CTS_TOP_FANOUT      ?= 16
CTS_TRUNK_STAGE_UM  ?= 60
CTS_BALANCE_STEP_PS ?= 22
# A clock gate with more than half a leaf of flops spread over more than this
# half perimeter gets a leaf level of its own
CTS_GATE_SPAN_UM    ?= 40
# Divided roots balanced toward the clk_dsp target, and how far below their own
# latest channel their channels may stay
CTS_RELATED_ROOTS   ?= clk_dac_root clk_fr_root
CTS_DOMAIN_SPREAD_PS ?= 40
# Hold is repaired before routing with a margin wider than the post-route
# change's, so that the change, which routes every net again when it moves a
# cell, finds nothing to do where global-route and extracted delays agree. At
# 25 ps the FF session had added 10,392 buffers and was still adding (against
# 2,858 at 10 ps), so the gap is 10 ps before routing against 5 ps after.
HOLD_SLACK_MARGIN   ?= 10

# Routing
MIN_CLK_ROUTING_LAYER ?= M4
# Part of each layer reserved for the detailed router, more of M2, which carries
# most pin access. With the units' order kept in their channels the global route
# clears at 0.25 and 0.30; at 0.10 and 0.20 it cleared too, but the detailed
# router still had 26,686 violations after five iterations (run signoff_fourth).
ROUTING_ADJUSTMENT_M2 ?= 0.30
ROUTING_ADJUSTMENT    ?= 0.25
DETAILED_ROUTE_END_ITERATION ?= 40

# Engineering change after routing: slew at SS, hold at FF, TT and SS in both
# modes, then a setup check at SS, each on extracted parasitics. Its margins lie
# inside those of the repairs before routing (slew 20%, hold 10 ps), since any
# cell that it moves costs a full detailed route.
ECO_SLEW_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
# Margin around the pins of a net that the change created, for its guide
ECO_GUIDE_MARGIN_UM ?= 2

# Fill and stream out
FILL_CELLS      ?= $(foreach vt,L R SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
KLAYOUT_TECH    ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_FILES       ?= $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
                   $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
GDS_ALLOW_EMPTY ?= fake.*

export CTS_LEAF_SINKS CTS_BRANCH_FANOUT CTS_TOP_FANOUT CTS_TRUNK_STAGE_UM CTS_BALANCE_STEP_PS CTS_GATE_SPAN_UM \
       CTS_RELATED_ROOTS CTS_DOMAIN_SPREAD_PS
export HOLD_SLACK_MARGIN MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT_M2 ROUTING_ADJUSTMENT DETAILED_ROUTE_END_ITERATION
export ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_GUIDE_MARGIN_UM
export FILL_CELLS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY FLOW_HOME

CTS_VARS   := THREADS SETUP_SLACK_MARGIN CTS_LEAF_SINKS CTS_BRANCH_FANOUT CTS_TOP_FANOUT CTS_TRUNK_STAGE_UM CTS_BALANCE_STEP_PS CTS_GATE_SPAN_UM \
              CTS_RELATED_ROOTS CTS_DOMAIN_SPREAD_PS
HOLD_VARS  := THREADS HOLD_SLACK_MARGIN SETUP_SLACK_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
              ROUTING_ADJUSTMENT_M2 ROUTING_ADJUSTMENT
GRT_VARS   := THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT_M2 ROUTING_ADJUSTMENT \
              SETUP_SLACK_MARGIN
DRT_VARS   := MIN_ROUTING_LAYER MAX_ROUTING_LAYER DETAILED_ROUTE_END_ITERATION
ECO_VARS   := THREADS MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_ADJUSTMENT_M2 ROUTING_ADJUSTMENT \
              DETAILED_ROUTE_END_ITERATION ECO_SLEW_MARGIN ECO_HOLD_MARGIN ECO_GUIDE_MARGIN_UM SETUP_SLACK_MARGIN
FINAL_VARS := FILL_CELLS KLAYOUT_TECH GDS_FILES GDS_ALLOW_EMPTY

.PHONY: layout-picture cts hold eco global_route detail_route final route-clean

$(OBJECTS)/cts.stamp: $(RESULTS)/3_2_place.odb FORCE
	$(call stamp,$@,$(RESULTS)/3_2_place.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/cts.tcl $(SCRIPTS)/cts_size_roots.tcl $(SDC_FUNC),$(CTS_VARS))
$(OBJECTS)/global_route.stamp: $(RESULTS)/4_cts.odb FORCE
	$(call stamp,$@,$(RESULTS)/4_cts.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/global_route.tcl $(SDC_FUNC),$(GRT_VARS))
$(OBJECTS)/hold.stamp: $(RESULTS)/5_1_grt_setup.odb FORCE
	$(call stamp,$@,$(RESULTS)/5_1_grt_setup.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/hold.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS),$(HOLD_VARS))
$(OBJECTS)/detail_route.stamp: $(RESULTS)/5_1_grt.odb FORCE
	$(call stamp,$@,$(RESULTS)/5_1_grt.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/detail_route.tcl,$(DRT_VARS))
$(OBJECTS)/eco.stamp: $(RESULTS)/5_2_route.odb FORCE
	$(call stamp,$@,$(RESULTS)/5_2_route.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/eco.tcl $(SCRIPTS)/eco_route.tcl $(FLOW_DIR)/checks/routed_nets.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SLOW_LIBS) $(FAST_LIBS) $(TYP_LIBS),$(ECO_VARS))
$(OBJECTS)/final.stamp: $(RESULTS)/5_3_eco.odb FORCE
	$(call stamp,$@,$(RESULTS)/5_3_eco.odb $(SCRIPTS)/load.tcl $(SCRIPTS)/final.tcl,$(FINAL_VARS))

# Stages
$(RESULTS)/4_cts.odb: $(OBJECTS)/cts.stamp
	$(OPENROAD) -log $(LOGS)/4_cts.log $(SCRIPTS)/cts.tcl
$(RESULTS)/5_1_grt_setup.odb: $(OBJECTS)/global_route.stamp
	$(OPENROAD) -log $(LOGS)/5_1_grt_setup.log $(SCRIPTS)/global_route.tcl

# Hold on global-route parasitics, one corner and one mode a session, FF first,
# then setup at SS
hold_session = HOLD_KIND=$(1) HOLD_CORNER=$(2) HOLD_SDC=$(3) HOLD_IN=$(4) HOLD_OUT=$(5) HOLD_MARGIN=$(HOLD_SLACK_MARGIN) \
  $(OPENROAD) -log $(LOGS)/$(basename $(5)).log $(SCRIPTS)/hold.tcl
$(RESULTS)/5_1_grt.odb: $(OBJECTS)/hold.stamp
	$(call hold_session,hold,fast,$(SDC_FUNC),5_1_grt_setup.odb,5_1_hold_ff_func.odb)
	$(call hold_session,hold,fast,$(SDC_SHIFT),5_1_hold_ff_func.odb,5_1_hold_ff_shift.odb)
	$(call hold_session,hold,typical,$(SDC_FUNC),5_1_hold_ff_shift.odb,5_1_hold_tt_func.odb)
	$(call hold_session,hold,typical,$(SDC_SHIFT),5_1_hold_tt_func.odb,5_1_hold_tt_shift.odb)
	$(call hold_session,hold,slow,$(SDC_SHIFT),5_1_hold_tt_shift.odb,5_1_hold_ss_shift.odb)
	$(call hold_session,setup,slow,$(SDC_FUNC),5_1_hold_ss_shift.odb,5_1_grt.odb)

$(RESULTS)/5_2_route.odb: $(OBJECTS)/detail_route.stamp
	$(OPENROAD) -log $(LOGS)/5_2_route.log $(SCRIPTS)/detail_route.tcl

# The change after routing, each session on the one before
ECO_SESSIONS := 5_3_eco_slew 5_3_eco_ff_func 5_3_eco_ff_shift 5_3_eco_tt_func 5_3_eco_tt_shift 5_3_eco_ss_shift 5_3_eco_setup
eco_session = ECO_KIND=$(1) ECO_CORNER=$(2) ECO_SDC=$(3) ECO_IN=$(4).odb ECO_OUT=$(5).odb \
  $(OPENROAD) -log $(LOGS)/$(5).log $(SCRIPTS)/eco.tcl
$(RESULTS)/5_3_eco.odb: $(OBJECTS)/eco.stamp
	$(call eco_session,slew,slow,$(SDC_FUNC),5_2_route,5_3_eco_slew)
	$(call eco_session,hold,fast,$(SDC_FUNC),5_3_eco_slew,5_3_eco_ff_func)
	$(call eco_session,hold,fast,$(SDC_SHIFT),5_3_eco_ff_func,5_3_eco_ff_shift)
	$(call eco_session,hold,typical,$(SDC_FUNC),5_3_eco_ff_shift,5_3_eco_tt_func)
	$(call eco_session,hold,typical,$(SDC_SHIFT),5_3_eco_tt_func,5_3_eco_tt_shift)
	$(call eco_session,hold,slow,$(SDC_SHIFT),5_3_eco_tt_shift,5_3_eco_ss_shift)
	$(call eco_session,setup,slow,$(SDC_FUNC),5_3_eco_ss_shift,5_3_eco_setup)
	ECO_IN=5_3_eco_setup.odb ECO_SESSIONS="$(ECO_SESSIONS)" $(OPENROAD) -log $(LOGS)/5_3_eco_route.log $(SCRIPTS)/eco_route.tcl

# The final stage writes the database, DEF, netlist and GDS together
$(RESULTS)/6_final.odb: $(OBJECTS)/final.stamp
	$(OPENROAD) -log $(LOGS)/6_final.log $(SCRIPTS)/final.tcl
$(RESULTS)/6_final.gds $(RESULTS)/6_final.v $(RESULTS)/6_final.def $(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb

# Picture of the routed layout from the GDS (M2 blue, M3 red, M4 green, M5 orange;
# the SRAMs' cells are empty in the GDS and show blank)
$(REPORTS)/6_final.png: $(RESULTS)/6_final.gds $(SCRIPTS)/layout_picture.py
	$(PYTHON_EXE) $(SCRIPTS)/layout_picture.py $(RESULTS)/6_final.gds $(PLATFORM_DIR)/KLayout/asap7.lyp $@

layout-picture: $(REPORTS)/6_final.png

cts: $(RESULTS)/4_cts.odb
global_route: $(RESULTS)/5_1_grt_setup.odb
hold: $(RESULTS)/5_1_grt.odb
detail_route: $(RESULTS)/5_2_route.odb
eco: $(RESULTS)/5_3_eco.odb
final: $(RESULTS)/6_final.gds $(RESULTS)/6_final.spef

route-clean:
	rm -f $(RESULTS)/4_*.odb $(RESULTS)/5_*.odb $(RESULTS)/6_final.* $(OBJECTS)/cts.stamp $(OBJECTS)/hold.stamp $(OBJECTS)/global_route.stamp \
	  $(OBJECTS)/detail_route.stamp $(OBJECTS)/eco.stamp $(OBJECTS)/final.stamp
