# Hand-off views for chip integration

HANDOFF_RESULTS  ?= $(RESULTS)
HANDOFF_DIR      ?= build/handoff
HANDOFF_WORK     := $(HANDOFF_DIR)/work
HANDOFF_LISTS    := $(HANDOFF_WORK)/lists
HANDOFF_THREADS  ?= 4
HANDOFF_OPENROAD := openroad -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# What the figures name as their source; the release run sets its own
HANDOFF_RUN         ?= eco_first
HANDOFF_SIGNOFF     ?= build/signoff/full
HANDOFF_SIGNOFF_RUN ?= signoff_third
HANDOFF_SKEW_REPORT ?= $(SKEW_REPORT)

HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_ODB     := $(HANDOFF_RESULTS)/6_final.odb
HANDOFF_SPEF    := $(HANDOFF_RESULTS)/6_final.spef
handoff_libs     = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter TT,$(1)),$(TYP_LIBS),$(FAST_LIBS)))
handoff_sdc      = $(if $(filter func,$(1)),$(SDC_FUNC),$(SDC_SHIFT))
# Hashed once, when a recipe first needs it
HANDOFF_SOURCE   = $(eval HANDOFF_SOURCE := final database of run $(HANDOFF_RUN) (6_final.odb and 6_final.spef, \
                   sha256 $(shell sha256sum $(HANDOFF_ODB) | cut -c1-12)))$(HANDOFF_SOURCE)

HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
HANDOFF_VIEWS  := $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME).v \
                  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(corner).spef) \
                  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN_NAME)_$(mode).sdc) $(HANDOFF_MODELS)

.PHONY: handoff handoff-negative handoff-doc

# Layout as sign-off reads it, and the one extraction for every corner
$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(HANDOFF_RESULTS)/6_final.gds
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# Netlists, abstract, port table and the scan chains as traced
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(HANDOFF_ODB) $(SCRIPTS)/handoff_views.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_WORK=$(HANDOFF_WORK) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/views.log $(SCRIPTS)/handoff_views.tcl
$(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_pg.v $(HANDOFF_WORK)/ports.tsv: $(HANDOFF_DIR)/$(DESIGN_NAME).lef

# Constraints for the models: no port delays, no driving cell on the clocks
$(HANDOFF_WORK)/model_%.sdc: $(SCRIPTS)/handoff_sdc.py $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(HANDOFF_WORK)
	$(PYTHON) $(SCRIPTS)/handoff_sdc.py --sdc $(call handoff_sdc,$*) --mode $* --model --out $@

# Timing figures and models, one corner and one mode a session
define handoff_corner
$(HANDOFF_WORK)/measure_$(1)_$(2).tsv: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(call handoff_sdc,$(1)) $(SCRIPTS)/handoff_timing.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(call handoff_sdc,$(1)) HANDOFF_FIGURES=$$@ \
	  HANDOFF_DOMAINS=$(if $(filter func_TT,$(1)_$(2)),$(HANDOFF_WORK)/domains.tsv) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/measure_$(1)_$(2).log $(SCRIPTS)/handoff_timing.tcl

$(HANDOFF_WORK)/model_$(1)_$(2).lib: $(HANDOFF_ODB) $(HANDOFF_SPEF) $(HANDOFF_WORK)/model_$(1).sdc $(SCRIPTS)/handoff_model.tcl
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_libs,$(2))" HANDOFF_ODB=$(HANDOFF_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_WORK)/model_$(1).sdc HANDOFF_LIB=$$@ \
	  HANDOFF_DIVIDER_LIB=$(if $(filter func,$(1)),$(HANDOFF_WORK)/model_$(1)_$(2)_dividers.lib) \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/model_$(1)_$(2).log $(SCRIPTS)/handoff_model.tcl

$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib: $(HANDOFF_WORK)/model_$(1)_$(2).lib $(SCRIPTS)/handoff_liberty.py
	$(PYTHON) $(SCRIPTS)/handoff_liberty.py --model $$< \
	  $(if $(filter func,$(1)),--dividers $(HANDOFF_WORK)/model_$(1)_$(2)_dividers.lib) \
	  --note "$(DESIGN_NAME) $(1) mode at $(2), written by write_timing_model in flow/scripts/handoff_model.tcl from the $$(HANDOFF_SOURCE)$(if $(filter func,$(1)),; forwarded clocks from a second model with the dividers timed as data)" \
	  --out $$@

# Read back the hand-off netlist with the hand-off constraints at this corner
$(HANDOFF_WORK)/readback_$(1)_$(2).tsv: $(HANDOFF_DIR)/$(DESIGN_NAME).v $(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef \
    $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).sdc $(SCRIPTS)/handoff_timing.tcl
	@mkdir -p $(HANDOFF_LISTS)
	HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$(call handoff_libs,$(2))" \
	  HANDOFF_NETLIST=$(HANDOFF_DIR)/$(DESIGN_NAME).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(2).spef \
	  HANDOFF_SDC=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1).sdc HANDOFF_FIGURES=$$@ HANDOFF_PORTS=$(HANDOFF_LISTS)/netlist_$(1)_$(2).txt \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/readback_$(1)_$(2).log $(SCRIPTS)/handoff_timing.tcl

# Read back the abstract with this model
$(HANDOFF_LISTS)/$(DESIGN_NAME)_$(1)_$(2).txt: $(HANDOFF_DIR)/$(DESIGN_NAME).lef $(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib \
    $(SCRIPTS)/handoff_readback.tcl
	@mkdir -p $(HANDOFF_LISTS)
	HANDOFF_CHECK=model HANDOFF_LISTS=$(HANDOFF_LISTS) HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN_NAME).lef \
	  HANDOFF_MODEL=$(HANDOFF_DIR)/$(DESIGN_NAME)_$(1)_$(2).lib \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/readback_model_$(1)_$(2).log $(SCRIPTS)/handoff_readback.tcl
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(mode),$(corner)))))

# Self-contained constraints, with the arrivals measured at every corner
$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(SCRIPTS)/handoff_sdc.py $(SDC_FUNC) $(SDC_SHIFT) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/measure_%_$(corner).tsv)
	$(PYTHON) $(SCRIPTS)/handoff_sdc.py --sdc $(call handoff_sdc,$*) --mode $* \
	  --figures $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/measure_$*_$(corner).tsv) \
	  --source "$(HANDOFF_SOURCE)" --budgets $(HANDOFF_WORK)/budgets_$*.tsv --out $@

# Read back the netlist with supplies, and the GDS
$(HANDOFF_LISTS)/pg_netlist.txt: $(HANDOFF_DIR)/$(DESIGN_NAME)_pg.v $(SCRIPTS)/handoff_readback.tcl
	@mkdir -p $(HANDOFF_LISTS)
	HANDOFF_CHECK=pg HANDOFF_LISTS=$(HANDOFF_LISTS) HANDOFF_NETLIST=$< \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_WORK)/readback_pg.log $(SCRIPTS)/handoff_readback.tcl
$(HANDOFF_LISTS)/gds_labels.txt: $(HANDOFF_DIR)/$(DESIGN_NAME).gds $(SCRIPTS)/handoff_gds.py
	@mkdir -p $(HANDOFF_LISTS)
	$(PYTHON_EXE) $(SCRIPTS)/handoff_gds.py $< --top $(DESIGN_NAME) --labels $@ --summary $(HANDOFF_LISTS)/gds_summary.txt

# Compare the views as read back; any difference fails the hand-off
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
                    $(HANDOFF_WORK)/measure_$(mode)_$(corner).tsv:$(HANDOFF_WORK)/readback_$(mode)_$(corner).tsv))
HANDOFF_READBACK := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback_$(mode)_$(corner).tsv))
HANDOFF_LIB_LISTS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LISTS)/$(DESIGN_NAME)_$(mode)_$(corner).txt))
handoff_compare = $(PYTHON) $(SCRIPTS)/handoff_check.py --db $(HANDOFF_WORK)/ports.tsv --lef $(1)/lef.txt \
  --lef-size $(1)/lef_size.txt --lib $(HANDOFF_LIB_LISTS) \
  --netlist $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LISTS)/netlist_$(mode)_$(corner).txt)) \
  --pg $(HANDOFF_LISTS)/pg_netlist.txt --gds-labels $(HANDOFF_LISTS)/gds_labels.txt --gds-summary $(HANDOFF_LISTS)/gds_summary.txt \
  --timing $(3) \
  --logs $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/readback_$(mode)_$(corner).log)) \
  --report $(2)

$(HANDOFF_DIR)/readback.txt: $(HANDOFF_READBACK) $(HANDOFF_LIB_LISTS) $(HANDOFF_LISTS)/pg_netlist.txt \
    $(HANDOFF_LISTS)/gds_labels.txt $(SCRIPTS)/handoff_check.py
	$(call handoff_compare,$(HANDOFF_LISTS),$@,$(HANDOFF_TIMING))

# Figures for the integration guide, from the same runs
$(HANDOFF_DIR)/figures.rst: $(HANDOFF_DIR)/readback.txt $(SCRIPTS)/handoff_figures.py $(HANDOFF_SKEW_REPORT) \
    $(SDC_FUNC) $(SDC_SHIFT)
	cp $(HANDOFF_SKEW_REPORT) $(HANDOFF_DIR)/clock_skew.rpt
	$(PYTHON) $(SCRIPTS)/handoff_figures.py --work $(HANDOFF_WORK) --odb $(HANDOFF_ODB) --signoff $(HANDOFF_SIGNOFF) \
	  --limits $(LIMITS_FILE) --skew $(HANDOFF_SKEW_REPORT) --sdc $(SDC_FUNC) $(SDC_SHIFT) \
	  --run $(HANDOFF_RUN) --signoff-run $(HANDOFF_SIGNOFF_RUN) --source "$(HANDOFF_SOURCE)" \
	  --interface $(HANDOFF_DIR)/interface_timing.txt --out $@

handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/readback.txt $(HANDOFF_DIR)/figures.rst
	@echo "handoff: views, read-back and figures in $(HANDOFF_DIR)"

# Renew the tables of doc/integration.rst from the figures
handoff-doc: $(HANDOFF_DIR)/figures.rst
	$(PYTHON) $(SCRIPTS)/handoff_figures.py --update doc/integration.rst --from $<

# The comparison must refuse an abstract that lost a pin, and a read-back
# whose framer slack moved by 1 ps
HANDOFF_NEGATIVE := $(HANDOFF_WORK)/negative
HANDOFF_DROPPED  ?= ahb_hresp
define handoff_refused
	@if $(call handoff_compare,$(1),$(HANDOFF_NEGATIVE)/$(2).txt,$(3)) > $(HANDOFF_NEGATIVE)/$(2).log; then \
	  echo "handoff-negative: the comparison passed $(4)"; exit 1; \
	else grep FAIL $(HANDOFF_NEGATIVE)/$(2).log; echo "handoff-negative: $(2) refused as expected"; fi
endef
handoff-negative: $(HANDOFF_DIR)/readback.txt
	@mkdir -p $(HANDOFF_NEGATIVE)
	sed '/^  PIN $(HANDOFF_DROPPED)$$/,/^  END $(HANDOFF_DROPPED)$$/d' $(HANDOFF_DIR)/$(DESIGN_NAME).lef > $(HANDOFF_NEGATIVE)/$(DESIGN_NAME).lef
	HANDOFF_CHECK=model HANDOFF_LISTS=$(HANDOFF_NEGATIVE) HANDOFF_LEF=$(HANDOFF_NEGATIVE)/$(DESIGN_NAME).lef \
	  HANDOFF_MODEL=$(HANDOFF_DIR)/$(DESIGN_NAME)_func_SS.lib \
	  $(HANDOFF_OPENROAD) -log $(HANDOFF_NEGATIVE)/readback.log $(SCRIPTS)/handoff_readback.tcl
	$(call handoff_refused,$(HANDOFF_NEGATIVE),dropped_pin,$(HANDOFF_TIMING),an abstract without $(HANDOFF_DROPPED))
	awk 'BEGIN {FS = OFS = "\t"} $$1 == "slack.framer.setup" {$$2 += 1} {print}' $(HANDOFF_WORK)/readback_func_SS.tsv \
	  > $(HANDOFF_NEGATIVE)/readback_func_SS.tsv
	$(call handoff_refused,$(HANDOFF_LISTS),moved_slack,$(HANDOFF_WORK)/measure_func_SS.tsv:$(HANDOFF_NEGATIVE)/readback_func_SS.tsv,\
	  a framer slack 1 ps off)
