# ============================================================================
# handoff.mk : hand-off views of both hardened levels
# ============================================================================
# Every view is written afresh from the final databases into HANDOFF_DIR,
# then the manifest lists and checks them. Set HANDOFF_AFTER empty (or give
# make -o lane-final -o top-final) to take the databases as they stand.

HANDOFF_RUN     ?= unnamed
HANDOFF_DIR     ?= $(CURDIR)/build/handoff$(GRADE_NAME)
HANDOFF_THREADS ?= 2
HANDOFF_AFTER   ?= lane-final top-final
HANDOFF_LANE_IN ?= $(LANE_RESULTS)
HANDOFF_TOP_IN  ?= $(TOP_RESULTS)
HANDOFF_SCRIPT  := $(CURDIR)/scripts/handoff_views.tcl
HANDOFF_CASES   := $(HANDOFF_DIR)/cases

# This file, whether the Makefile includes it or make is given both
HANDOFF_MAKE     = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) \
                   $(if $(shell grep -s '^include flow/handoff.mk' $(firstword $(MAKEFILE_LIST))),,-f flow/handoff.mk)

# Sessions pinned to the hand-off's threads, logs beside its views
HANDOFF_RUN_ARGS = NUM_CORES=$(HANDOFF_THREADS) LOG_DIR=$(HANDOFF_DIR)/logs \
                   RUN_SCRIPT=$(HANDOFF_SCRIPT) run

.PHONY: handoff handoff-lane handoff-top handoff-manifest check-handoff-case

# ----------------------------------------------------------------------------
# Views of one level
# ----------------------------------------------------------------------------
# $(1) name, $(2) flow command, $(3) final results, $(4) block view folders,
# $(5) and $(6) the grade's constraints of each mode
define handoff_level
	rm -rf $(HANDOFF_DIR)/$(1) && mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/logs
	HANDOFF_STEP=extract HANDOFF_NAME=$(1) HANDOFF_ODB=$(3)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	    $(2) $(HANDOFF_RUN_ARGS) RUN_LOG_NAME_STEM=$(1)_extract
	for corner in slow typical fast; do \
	    HANDOFF_STEP=liberty HANDOFF_NAME=$(1) HANDOFF_ODB=$(3)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(CURDIR)/$(5) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef HANDOFF_BLOCKS="$(4)" \
	        $(2) $(HANDOFF_RUN_ARGS) RUN_LOG_NAME_STEM=$(1)_liberty_$$corner || exit 1; \
	done
	for mode in func shift; do \
	    HANDOFF_STEP=sdc HANDOFF_NAME=$(1) HANDOFF_ODB=$(3)/6_final.odb HANDOFF_OUT=$(HANDOFF_DIR)/$(1) \
	    HANDOFF_MODE=$$mode HANDOFF_SDC=$(CURDIR)/$$([ $$mode = func ] && echo $(5) || echo $(6)) \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/$(1)/$(1).spef HANDOFF_BLOCKS="$(4)" \
	        $(2) $(HANDOFF_RUN_ARGS) RUN_LOG_NAME_STEM=$(1)_sdc_$$mode || exit 1; \
	done
	cp $(3)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
HANDOFF_LANE_VIEWS = $(call handoff_level,mre_lane,$(LANE_ORFS),$(HANDOFF_LANE_IN),,$(LANE_SDC),$(LANE_SHIFT))
# The top's lanes are timed by the lane's views of this hand-off
HANDOFF_TOP_VIEWS  = $(call handoff_level,mre,$(TOP_ORFS),$(HANDOFF_TOP_IN),$(HANDOFF_DIR)/mre_lane,$(TOP_SDC),$(TOP_SHIFT))
HANDOFF_MANIFEST   = $(PYTHON_EXE) scripts/handoff_manifest.py --dir $(HANDOFF_DIR) --run $(HANDOFF_RUN) \
                         --lane-in $(HANDOFF_LANE_IN) --top-in $(HANDOFF_TOP_IN)

handoff: $(HANDOFF_AFTER)
	rm -f $(HANDOFF_DIR)/manifest.txt && mkdir -p $(HANDOFF_DIR)
	git rev-parse HEAD > $(HANDOFF_DIR)/started.txt
	$(HANDOFF_LANE_VIEWS)
	$(HANDOFF_TOP_VIEWS)
	$(HANDOFF_MANIFEST)

# One level at a time, from the databases as they stand
handoff-lane:
	$(HANDOFF_LANE_VIEWS)

handoff-top:
	$(HANDOFF_TOP_VIEWS)

handoff-manifest:
	$(HANDOFF_MANIFEST)

# ----------------------------------------------------------------------------
# Bad inputs: an empty database, then views empty, missing, cut short, a
# lane cell without shapes, and func constraints in the flow's form
# ----------------------------------------------------------------------------
check-handoff-case:
	rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)/empty_database
	touch $(HANDOFF_CASES)/empty_database/6_final.odb
	! $(HANDOFF_MAKE) handoff-lane HANDOFF_LANE_IN=$(HANDOFF_CASES)/empty_database \
	    HANDOFF_DIR=$(HANDOFF_CASES)/empty_database_views > $(HANDOFF_CASES)/empty_database.log 2>&1
	grep -q "handoff: input .*/empty_database/6_final.odb is missing or empty" $(HANDOFF_CASES)/empty_database.log
	$(PYTHON_EXE) tests/cases/handoff_broken.py $(HANDOFF_DIR) $(HANDOFF_CASES)
	for case in empty_view missing_view truncated_view hollow_lane flow_constraints; do \
	    ! $(PYTHON_EXE) scripts/handoff_manifest.py --dir $(HANDOFF_CASES)/$$case --run case \
	        --lane-in $(HANDOFF_LANE_IN) --top-in $(HANDOFF_TOP_IN) \
	        > $(HANDOFF_CASES)/$$case.log 2>&1 || exit 1; \
	done
	grep -q "handoff_manifest: FAIL: mre_lane/mre_lane_typical.lib is empty" $(HANDOFF_CASES)/empty_view.log
	grep -q "handoff_manifest: FAIL: mre/mre.shift.sdc is missing" $(HANDOFF_CASES)/missing_view.log
	grep -q "handoff_manifest: FAIL: mre/mre.v has no line matching ^endmodule" $(HANDOFF_CASES)/truncated_view.log
	grep -q "handoff_manifest: FAIL: mre/mre.gds: cell mre_lane has no shapes" $(HANDOFF_CASES)/hollow_lane.log
	grep -q "handoff_manifest: FAIL: mre/mre.func.sdc does not hold test_mode at 0" $(HANDOFF_CASES)/flow_constraints.log
	grep -q "handoff_manifest: FAIL: mre/mre.func.sdc does not hold scan_en at 0" $(HANDOFF_CASES)/flow_constraints.log
	grep -q "handoff_manifest: FAIL: mre/mre.func.sdc carries a maximum fanout" $(HANDOFF_CASES)/flow_constraints.log
	grep -q "handoff_manifest: FAIL: mre/mre.func.sdc carries a false path from test_mode" $(HANDOFF_CASES)/flow_constraints.log
	grep -q "handoff_manifest: FAIL: mre_lane/mre_lane.func.sdc carries a negative minimum input delay" $(HANDOFF_CASES)/flow_constraints.log
	grep -q "handoff_manifest: FAIL: logs/mre_liberty_fast.log does not say" $(HANDOFF_CASES)/flow_constraints.log
	@echo "check-handoff-case: views and manifest failed on each bad input"
