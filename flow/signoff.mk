# Project checks and sign-off

CHECKS_DIR     := $(FLOW_DIR)/checks
CHECKS_BUILD   ?= build/checks
CHECK_THREADS  ?= 4
SIGNOFF_JOBS   ?= 8
# Extra flags for the whole run, such as --record to renew runs/signoff.csv
SIGNOFF_FLAGS  ?=
CHECK_OPENROAD := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

# The final database once it exists, else the placement
LAYOUT_ODB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb) $(RESULTS)/3_2_place.odb)

# The latest database with built clock trees, if any
TREE_ODB ?= $(firstword $(wildcard $(RESULTS)/6_final.odb $(RESULTS)/5_2_route.odb $(RESULTS)/5_1_grt.odb \
              $(RESULTS)/4_cts.odb))
TREE_SPEF ?= $(if $(filter %6_final.odb,$(TREE_ODB)),$(RESULTS)/6_final.spef)
SKEW_REPORT ?= $(REPORTS)/clock_skew.rpt

.PHONY: targets-check targets-check-negative signoff check-utilization check-vt-share check-clock-skew check-fourstate check-routed-nets

check-utilization:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_ODB=$(LAYOUT_ODB) $(CHECK_OPENROAD) -log $(CHECKS_BUILD)/utilization.log $(CHECKS_DIR)/utilization.tcl

check-vt-share:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DESIGN=$(LAYOUT_ODB) $(CHECK_OPENROAD) -log $(CHECKS_BUILD)/vt_share.log $(CHECKS_DIR)/vt_share.tcl

check-clock-skew:
ifeq ($(TREE_ODB),)
	@echo "check-clock-skew: no database with clock trees under $(RESULTS), so skew and insertion delay can't be judged"
	@exit 1
else
	CHECK_ODB=$(TREE_ODB) CHECK_SDC=$(SDC_FUNC) CHECK_SPEF=$(TREE_SPEF) CHECK_REPORT=$(SKEW_REPORT) \
	  THREADS=$(CHECK_THREADS) $(CHECK_OPENROAD) $(CHECKS_DIR)/clock_skew.tcl
endif

# Every signal net of the layout has wires (also run inside the post-route change)
check-routed-nets:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_ODB=$(LAYOUT_ODB) $(CHECK_OPENROAD) -log $(CHECKS_BUILD)/routed_nets.log $(CHECKS_DIR)/routed_nets.tcl

check-fourstate:
	FOURSTATE_DIR=$(CHECKS_BUILD)/fourstate $(CHECKS_DIR)/fourstate_sim

# Run every check even after a failure, then fail if any did
targets-check:
	$(MAKE) -k check-utilization check-vt-share check-clock-skew check-fourstate check-routed-nets

# Each check must refuse its input under a bound that the design can't meet
define expect_failure
	@if $(1) > $(CHECKS_BUILD)/negative_$(2).log 2>&1; then \
	  echo "targets-check-negative: $(2) passed under a bound it must miss"; exit 1; \
	else echo "targets-check-negative: $(2) refused as expected ($(CHECKS_BUILD)/negative_$(2).log)"; fi
endef

targets-check-negative:
	@mkdir -p $(CHECKS_BUILD)
	$(call expect_failure,CHECK_ODB=$(LAYOUT_ODB) CORE_UTILIZATION=40 $(CHECK_OPENROAD) $(CHECKS_DIR)/utilization.tcl,utilization)
	$(call expect_failure,CHECK_ODB=$(LAYOUT_ODB) ASPECT_RATIO=4 $(CHECK_OPENROAD) $(CHECKS_DIR)/utilization.tcl,aspect)
	$(call expect_failure,CHECK_DESIGN=$(LAYOUT_ODB) SLVT_MAX_PCT=10 $(CHECK_OPENROAD) $(CHECKS_DIR)/vt_share.tcl,vt_share)

# Full sign-off on the final layout, then the project's own checks even when
# the sign-off run fails
.PHONY: signoff
signoff: final
	@mkdir -p $(CHECKS_BUILD)
	-$(SIGNOFF) run $(SIGNOFF_CONFIG) --out build/signoff/full -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); echo $$? > $(CHECKS_BUILD)/signoff.status
	-$(MAKE) targets-check; echo $$? > $(CHECKS_BUILD)/targets.status
	@failed=0; for file in $(CHECKS_BUILD)/signoff.status $(CHECKS_BUILD)/targets.status; do \
	  if [ "$$(cat $$file)" != 0 ]; then echo "signoff: $$file records a failure"; failed=1; fi; done; exit $$failed
