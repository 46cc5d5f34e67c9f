# Design
DESIGN_NAME      ?= helvite_dpd
DESIGN_JSON      ?= design.json
CORR_DEPTH       ?= 3
PLATFORM_DIR     := $(FLOW_HOME)/platforms/asap7
LIB_DIR          := $(PLATFORM_DIR)/lib/NLDM
THREADS          ?= 8

# Libraries
VT_LIST          ?= LVT RVT SLVT
CORNER_LIBS       = $(foreach vt,$(VT_LIST),\
                      $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                      $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
MACRO_LIBS        = $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeregfile_128x64.lib
SLOW_LIBS        := $(call CORNER_LIBS,SS) $(MACRO_LIBS)
FAST_LIBS        := $(call CORNER_LIBS,FF) $(MACRO_LIBS)
TYP_LIBS         := $(call CORNER_LIBS,TT) $(MACRO_LIBS)
TECH_LEF         := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEFS          := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS       := $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Synthesis
CLOCK_PERIOD_PS  ?= 1000
DFF_LIB          := $(LIB_DIR)/asap7sc7p5t_SEQ_$(word 1,$(VT_LIST))_SS_nldm_220123.lib
DONT_USE_CELLS   ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
CLOCK_GATE_CELL  ?= ICGx2_ASAP7_75t_R
CLOCK_GATE_MIN   ?= 4
ABC_SCRIPT       ?= $(FLOW_HOME)/scripts/abc_speed.script
ADDER_MAP_FILE   ?=
EXTRA_MAP_FILE   ?= $(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
LATCH_MAP_FILE   ?= $(PLATFORM_DIR)/yoSys/cells_latch_L.v
TIEHI_CELL       ?= TIEHIx1_ASAP7_75t_L H
TIELO_CELL       ?= TIELOx1_ASAP7_75t_L L
MIN_BUF_CELL     ?= BUFx2_ASAP7_75t_L A Y
KEEP_UNITS       ?= dpd_reset_copy dpd_clkgen dpd_ingress dpd_load dpd_slice dpd_engine dpd_ahb

# Floorplan
# The outline: a 5:1 die of at most 42,770 um2 (the area frozen at RTL
# freeze), 327 rows high, with a 2.16 um margin on every side of the core
DIE_AREA         ?= 0 0 461.808 92.61
CORE_AREA        ?= 2.16 2.16 459.648 90.45
CORE_UTILIZATION ?= 52
ASPECT_RATIO     ?= 5
MACRO_HALO_X     ?= 1.08
MACRO_HALO_Y     ?= 0.54
CENTRAL_WIDTH_MIN ?= 12
REGION_WIDTH_MIN ?= 10
PIN_HOR_LAYER    ?= M4
PIN_VER_LAYER    ?= M5
TAP_CELL         ?= TAPCELL_ASAP7_75t_R
TAP_DISTANCE     ?= 25

# Power grid
PDN_STRAP_PITCH  ?= 5.4
PDN_M7_PITCH     ?= 21.6
PDN_M8_PITCH     ?= 10.8

# Placement
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
PLACE_DENSITY    ?= 0.52
PLACE_STRIPE_UM  ?= 5
REPAIR_TIMING_PLACE ?= 1
SETUP_SLACK_MARGIN ?= 0

# Checks
UTIL_TOLERANCE   ?= 3
