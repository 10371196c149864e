# ============================================================================
# Makefile : memory set, flows and flow checks
# ============================================================================
SHELL       := /bin/bash
KIT         := $(FLOW_HOME)/platforms/asap7
WORK        := $(CURDIR)/build/flow
STAMPS      := $(WORK)/stamps
STAGE       := tclsh scripts/stage.tcl
export TMPDIR := /tmp

# Every flop maps to DFFHQN, which has a scan twin. The platform sets this
# list with '=', so it is given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Yosys maps to LVT and RVT alone: given SLVT as well, it took SLVT for 47%
# of the lane's cells. The database carries all three, so that repair can
# swap critical cells to SLVT.
SYNTH_VT := LVT RVT

# ============================================================================
# Speed grade
# ============================================================================
# GRADE = 1060 builds release 1.0's engine, flow variant base. GRADE = 1150
# builds the 1.15 GHz grade, flow variant g1150: its own constraints, and the
# settings in flow/mre_lane/g1150 and flow/mre/g1150 over those of base, a
# file a stage. Each grade has its own thread count, the one that its
# release was built at, since routing differs between counts.
GRADE ?= 1060
ifeq ($(GRADE),1060)
GRADE_VARIANT := base
GRADE_NAME    :=
GRADE_CORES   := 8
GRADE_LANE_CTS :=
GRADE_TOP_CTS  :=
GRADE_TOP_FINAL :=
GRADE_TOP_ECO   :=
else ifeq ($(GRADE),1150)
GRADE_VARIANT := g1150
GRADE_NAME    := _1150
GRADE_CORES   := 12
# Scripts that only the grade's stages read
GRADE_LANE_CTS := flow/common/gate_pre.tcl flow/common/gate_post.tcl
GRADE_TOP_CTS  := flow/common/gate_pre.tcl flow/common/gate_post.tcl
# The top's port paths repaired in flat timing, one corner a session
GRADE_TOP_FINAL := flow/mre/eco_flat.tcl
GRADE_TOP_ECO    = for corner in slow fast; do \
                       ECO_FLAT_CORNER=$$corner ECO_FLAT_RESULTS=$(TOP_RESULTS) \
                       ECO_FLAT_CHOICES=$(TOP_RESULTS)/6_eco_flat_choices.tcl ECO_FLAT_MARGIN=$(ECO_FLAT_MARGIN) \
                       ECO_FLAT_SDC=$(CURDIR)/$(TOP_SDC) \
                       ECO_FLAT_LANE_NETLIST=$(LANE_RESULTS)/6_final.v ECO_FLAT_LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
                           sta -no_init -exit -threads $(TOP_CORES) flow/mre/eco_flat.tcl \
                           > $(WORK)/logs/asap7/mre/$(TOP_VARIANT)/6_eco_flat_$$corner.log 2>&1 || exit 1; \
                   done && 
# Flat setup slack under which a port path is repaired, ps
ECO_FLAT_MARGIN := 5
else
$(error GRADE is 1060 or 1150)
endif

# The flow's steps within one call run in order, even under make -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK) \
       DONT_USE_CELLS="$(DONT_USE)"

.PHONY: lane-grt-timing pictures ci ci-bench check-reset-x check-own-cases memset check-withdrawn \
        lane-netlist lane-synth lane-floorplan lane-global-place lane-place lane-gate lane-cts lane-grt lane-route lane-final lane-abstract \
        top-netlist top-synth top-floorplan top-place top-cts top-grt top-route top-final \
        check-floorplan early-lane early-top check-cases ci-flow ci

# ============================================================================
# Restricted memory set
# ============================================================================
MEMSET_SOURCES := $(sort $(wildcard $(KIT)/lef/fakeram*.lef $(KIT)/lef/fakeregfile*.lef \
                                    $(KIT)/lib/NLDM/fakeram*.lib $(KIT)/lib/NLDM/fakeregfile*.lib))

memset:
	$(STAGE) $(STAMPS)/memset.hash scripts/memset.tcl $(MEMSET_SOURCES) -- \
	    tclsh scripts/memset.tcl $(KIT) build/memset

# ============================================================================
# Lane partition
# ============================================================================
LANE_CONFIG  := flow/mre_lane/config.mk
LANE_VARIANT ?= $(GRADE_VARIANT)
LANE_CORES   ?= $(GRADE_CORES)
LANE_RTL     ?= $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
LANE_RESULTS := $(WORK)/results/asap7/mre_lane/$(LANE_VARIANT)
LANE_LOGS    := $(WORK)/logs/asap7/mre_lane/$(LANE_VARIANT)
LANE_STAMPS  := $(STAMPS)/mre_lane/$(LANE_VARIANT)
# The lane's constraints of the grade: the shift mode holds no figure of the
# core period, so both grades share it.
LANE_SDC     := constraints/mre_lane$(GRADE_NAME).func.sdc
LANE_SHIFT   := constraints/mre_lane.shift.sdc
# Settings of one stage: the base file, then the variant's over it
lane_mk       = $(foreach stage,$(1),flow/mre_lane/$(stage).mk $(wildcard flow/mre_lane/$(LANE_VARIANT)/$(stage).mk))
LANE_ORFS     = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) FLOW_VARIANT=$(LANE_VARIANT) NUM_CORES=$(LANE_CORES) \
                VERILOG_FILES="$(abspath $(LANE_RTL))"

LANE_NETLIST_INPUTS := $(LANE_RTL) $(call lane_mk,synth) flow/common/synth.tcl \
                       build/memset/lib/fakeram_256x64.lib build/memset/lib/fakeregfile_128x64.lib
# Each stage reads its own settings and those of the stages before it
LANE_FLOORPLAN_INPUTS := $(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.sdc \
                         $(call lane_mk,synth floorplan) flow/common/scan_swap.tcl \
                         flow/mre_lane/macros.tcl flow/common/taps.tcl flow/mre_lane/pdn.tcl \
                         build/memset/lef/fakeram_256x64.lef build/memset/lef/fakeregfile_128x64.lef
LANE_PLACE_INPUTS := $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc \
                     $(call lane_mk,synth floorplan place) \
                     flow/mre_lane/pins.tcl flow/common/scan_stitch.tcl

lane-netlist: memset
	$(STAGE) $(LANE_STAMPS)/netlist.hash $(LANE_NETLIST_INPUTS) -- \
	    bash -c '$(LANE_ORFS) clean_synth && $(LANE_ORFS) ASAP7_USE_VT="$(SYNTH_VT)" $(LANE_RESULTS)/1_2_yosys.v'

# The database reads the constraints that the netlist step copied, so they
# are copied afresh here.
lane-synth: lane-netlist
	$(STAGE) $(LANE_STAMPS)/synth.hash $(LANE_RESULTS)/1_2_yosys.v $(LANE_SDC) $(call lane_mk,synth) \
	    +$(LANE_RESULTS)/1_synth.odb -- \
	    bash -c 'cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc && $(LANE_ORFS) do-1_synth'

lane-floorplan: lane-synth
	$(STAGE) $(LANE_STAMPS)/floorplan.hash $(LANE_FLOORPLAN_INPUTS) -- \
	    $(LANE_ORFS) do-floorplan

lane-global-place: lane-floorplan
	$(STAGE) $(LANE_STAMPS)/global_place.hash $(LANE_PLACE_INPUTS) -- \
	    $(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

lane-place: lane-global-place
	$(STAGE) $(LANE_STAMPS)/place.hash $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_RESULTS)/2_floorplan.sdc \
	    $(call lane_mk,synth floorplan place) flow/common/supplies.tcl -- \
	    $(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Constraints, memories and supplies of the placed lane, in each mode. The
# legalised database is judged, since the grid check needs cells on rows.
lane-gate: lane-place
	$(STAGE) $(LANE_STAMPS)/gate.hash $(LANE_RESULTS)/3_place.odb flow/common/gate.tcl \
	    $(LANE_SDC) $(LANE_SHIFT) -- \
	    bash -c 'for mode in func shift; do \
	                 sdc=$$([ $$mode = func ] && echo $(LANE_SDC) || echo $(LANE_SHIFT)); \
	                 GATE_ODB=$(LANE_RESULTS)/3_place.odb GATE_SDC=$(CURDIR)/$$sdc \
	                 GATE_ENDPOINTS=$$([ $$mode = func ] && echo 1 || echo 0) \
	                 $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/gate.tcl RUN_LOG_NAME_STEM=3_gate_$$mode || exit 1; \
	             done'

# Placement judged with global-route parasitics
lane-grt-timing: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/grt_timing.tcl RUN_LOG_NAME_STEM=grt_timing

lane-cts: lane-place
	$(STAGE) $(LANE_STAMPS)/cts.hash $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc \
	    $(call lane_mk,synth floorplan place cts) \
	    flow/common/cts_pre.tcl flow/common/cts_post.tcl $(LANE_SDC) $(GRADE_LANE_CTS) -- \
	    $(LANE_ORFS) do-cts

LANE_ROUTE_SETTINGS := $(call lane_mk,synth floorplan place cts route)

lane-grt: lane-cts
	$(STAGE) $(LANE_STAMPS)/grt.hash $(LANE_RESULTS)/4_cts.odb $(LANE_RESULTS)/4_cts.sdc $(LANE_ROUTE_SETTINGS) -- \
	    $(LANE_ORFS) do-5_1_grt

lane-route: lane-grt
	$(STAGE) $(LANE_STAMPS)/route.hash $(LANE_RESULTS)/5_1_grt.odb $(LANE_RESULTS)/5_1_grt.sdc $(LANE_ROUTE_SETTINGS) -- \
	    $(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, parasitics and GDS
lane-final: lane-route
	$(STAGE) $(LANE_STAMPS)/final.hash $(LANE_RESULTS)/5_route.odb $(LANE_RESULTS)/5_route.sdc $(LANE_ROUTE_SETTINGS) \
	    $(call lane_mk,final) flow/common/eco.tcl flow/common/eco_apply.tcl -- \
	    bash -c '$(LANE_ORFS) do-6_1_fill do-6_1_fill.sdc && \
	             $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	             $(LANE_ORFS) do-6_final.sdc do-6_report do-gds'


# Views for the top, one corner a session, from the routed lane
LANE_VIEW_STAGE ?= 6_final
lane-abstract: $(if $(filter 6_final,$(LANE_VIEW_STAGE)),lane-final,lane-place)
	$(STAGE) $(LANE_STAMPS)/abstract.hash $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb flow/mre_lane/abstract.tcl \
	    $(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_RESULTS)/6_final.spef) \
	    $(LANE_SDC) $(call lane_mk,synth floorplan) -- \
	    bash -c 'for corner in slow typical fast; do \
	                 ABSTRACT_ODB=$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb ABSTRACT_CORNER=$$corner \
	                 ABSTRACT_PROPAGATED=$(if $(filter 3_%,$(LANE_VIEW_STAGE)),0,1) ABSTRACT_DIR=$(LANE_RESULTS) \
	                 ABSTRACT_SPEF=$(if $(filter 6_final,$(LANE_VIEW_STAGE)),$(LANE_RESULTS)/6_final.spef) \
	                 $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mre_lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	                 || exit 1; \
	             done'

# ============================================================================
# Top level
# ============================================================================
TOP_CONFIG  := flow/mre/config.mk
TOP_VARIANT ?= $(GRADE_VARIANT)
TOP_CORES   ?= $(GRADE_CORES)
TOP_RTL     ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/lane/*.sv))
TOP_RESULTS := $(WORK)/results/asap7/mre/$(TOP_VARIANT)
TOP_STAMPS  := $(STAMPS)/mre/$(TOP_VARIANT)
TOP_SDC     := constraints/mre$(GRADE_NAME).func.sdc
TOP_SHIFT   := constraints/mre$(GRADE_NAME).shift.sdc
top_mk       = $(foreach stage,$(1),flow/mre/$(stage).mk $(wildcard flow/mre/$(TOP_VARIANT)/$(stage).mk))
TOP_ORFS     = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES) \
               VERILOG_FILES="$(abspath $(TOP_RTL))" LANE=$(LANE_RESULTS)

# The netlist alone, with the lanes as black boxes: enough for --early
top-netlist: memset
	$(STAGE) $(TOP_STAMPS)/netlist.hash $(TOP_RTL) $(call top_mk,synth) flow/mre/synth_canonicalize.tcl \
	    build/memset/lib/fakeram_256x64.lib build/memset/lib/fakeregfile_128x64.lib -- \
	    bash -c '$(TOP_ORFS) clean_synth && $(TOP_ORFS) ASAP7_USE_VT="$(SYNTH_VT)" $(TOP_RESULTS)/1_2_yosys.v'

top-synth: top-netlist lane-abstract
	$(STAGE) $(TOP_STAMPS)/synth.hash $(TOP_RESULTS)/1_2_yosys.v $(TOP_SDC) $(call top_mk,synth) \
	    $(LANE_RESULTS)/mre_lane.lef $(LANE_RESULTS)/mre_lane_slow.lib +$(TOP_RESULTS)/1_synth.odb -- \
	    bash -c 'cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP_ORFS) do-1_synth'

top-floorplan: top-synth
	$(STAGE) $(TOP_STAMPS)/floorplan.hash $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc \
	    $(call top_mk,synth floorplan) \
	    $(LANE_RESULTS)/mre_lane.lef flow/common/scan_swap.tcl \
	    flow/mre/outline.tcl flow/mre/macros.tcl flow/common/taps.tcl flow/mre/pdn.tcl -- \
	    $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_STAMPS)/place.hash $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	    $(call top_mk,synth floorplan place) flow/mre/pins.tcl \
	    flow/common/scan_stitch.tcl flow/common/supplies.tcl $(LANE_RESULTS)/mre_lane_slow.lib $(LANE_RESULTS)/mre_lane_fast.lib \
	    $(LANE_RESULTS)/mre_lane_scan.txt -- \
	    $(TOP_ORFS) do-place

TOP_ROUTE_SETTINGS := $(call top_mk,synth floorplan place cts route)

# The tree stage ends with the lane clock chains balanced flat on a global
# route, with the lanes' routed netlist and parasitics (grt_balance.tcl)
top-cts: top-place lane-final
	$(STAGE) $(TOP_STAMPS)/cts.hash $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc $(TOP_ROUTE_SETTINGS) \
	    flow/common/cts_pre.tcl flow/common/cts_post.tcl flow/mre/cts_post.tcl flow/mre/lane_tree.tcl flow/mre/lane_chain.tcl \
	    $(TOP_SDC) \
	    $(LANE_RESULTS)/mre_lane_slow.lib $(LANE_RESULTS)/mre_lane_tree.txt \
	    flow/mre/grt_balance.tcl flow/mre/balance_flat.tcl $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef \
	    $(GRADE_TOP_CTS) -- \
	    bash -c '$(TOP_ORFS) do-cts && \
	             $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mre/grt_balance.tcl RUN_LOG_NAME_STEM=4_2_balance'

top-grt: top-cts
	$(STAGE) $(TOP_STAMPS)/grt.hash $(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.sdc $(TOP_ROUTE_SETTINGS) -- \
	    $(TOP_ORFS) do-5_1_grt

top-route: top-grt
	$(STAGE) $(TOP_STAMPS)/route.hash $(TOP_RESULTS)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.sdc $(TOP_ROUTE_SETTINGS) -- \
	    $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, netlist, parasitics and GDS with the lane's GDS merged
top-final: top-route lane-final
	$(STAGE) $(TOP_STAMPS)/final.hash $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route.sdc $(TOP_ROUTE_SETTINGS) \
	    $(call top_mk,final) flow/mre/final_pre.tcl flow/mre/balance.tcl flow/mre/balance_flat.tcl $(TOP_SDC) \
	    flow/common/eco.tcl flow/mre/eco_ports.tcl flow/common/eco_apply.tcl \
	    $(LANE_RESULTS)/6_final.gds $(LANE_RESULTS)/6_final.v $(LANE_RESULTS)/6_final.spef $(GRADE_TOP_FINAL) -- \
	    bash -c '$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc && \
	             $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mre/balance.tcl RUN_LOG_NAME_STEM=6_balance && \
	             BALANCE_TOP_NETLIST=$(TOP_RESULTS)/6_balance.v BALANCE_TOP_SPEF=$(TOP_RESULTS)/6_balance.spef \
	             BALANCE_LANE_NETLIST=$(LANE_RESULTS)/6_final.v BALANCE_LANE_SPEF=$(LANE_RESULTS)/6_final.spef \
	             BALANCE_SWAPS=$(TOP_RESULTS)/6_balance_swaps.tcl \
	                 sta -no_init -exit -threads $(TOP_CORES) flow/mre/balance_flat.tcl \
	                 > $(WORK)/logs/asap7/mre/$(TOP_VARIANT)/6_balance_flat.log 2>&1 && \
	             $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	             $(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mre/eco_ports.tcl RUN_LOG_NAME_STEM=6_eco_ports && $(GRADE_TOP_ECO)\
	             $(TOP_ORFS) do-6_final.sdc do-6_report do-gds'

# ============================================================================
# Checks
# ============================================================================
check-withdrawn: lane-netlist top-netlist
	tclsh scripts/check_withdrawn.tcl $(LANE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v

check-floorplan: lane-place
	CHECK_ODB=$(LANE_RESULTS)/3_place.odb \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early-lane: lane-place
	signoff run signoff/mre_lane$(GRADE_NAME).toml --early $(LANE_RESULTS)/3_place.odb \
	    --out build/signoff/mre_lane$(GRADE_NAME).early

early-top: top-netlist
	signoff run signoff/mre$(GRADE_NAME).toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/mre$(GRADE_NAME).early

# The 1.15 GHz grade's constraints on its synthesised netlists. The memory
# set is built here first, so that the grade's own make does not build it
# beside this one's.
.PHONY: early-grade
early-grade: memset
	$(MAKE) --no-print-directory GRADE=1150 lane-netlist top-netlist
	signoff run signoff/mre_lane_1150.toml --early build/flow/results/asap7/mre_lane/g1150/1_2_yosys.v \
	    --out build/signoff/mre_lane_1150.early
	signoff run signoff/mre_1150.toml --early build/flow/results/asap7/mre/g1150/1_2_yosys.v \
	    --out build/signoff/mre_1150.early

# ============================================================================
# Bad inputs: each check must fail on its own case
# ============================================================================
CASES := $(WORK)/cases

check-cases: lane-place
	mkdir -p $(CASES)
	! tclsh scripts/check_withdrawn.tcl tests/cases/withdrawn_macro.v
	! GATE_ODB=$(LANE_RESULTS)/3_place.odb GATE_SDC=$(CURDIR)/tests/cases/gate_unconstrained.sdc GATE_ENDPOINTS=1 \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/gate.tcl RUN_LOG_NAME_STEM=case_gate_sdc
	grep -q "constraint matches nothing" $(LANE_LOGS)/case_gate_sdc.log
	grep -q "unconstrained endpoints" $(LANE_LOGS)/case_gate_sdc.log
	CASE_IN=$(LANE_RESULTS)/3_place.odb CASE_OUT=$(CASES)/gate_broken_block.odb \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/gate_broken_block.tcl RUN_LOG_NAME_STEM=case_gate_block_build
	! GATE_ODB=$(CASES)/gate_broken_block.odb GATE_SDC=$(CURDIR)/constraints/mre_lane.func.sdc GATE_ENDPOINTS=1 \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/gate.tcl RUN_LOG_NAME_STEM=case_gate_block
	grep -q "is rotated" $(LANE_LOGS)/case_gate_block.log
	grep -q "is not on a POWER net" $(LANE_LOGS)/case_gate_block.log
	CASE_IN=$(LANE_RESULTS)/3_place.odb CASE_OUT=$(CASES)/floorplan_broken_lane.odb \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/tests/cases/floorplan_broken_lane.tcl RUN_LOG_NAME_STEM=case_floorplan_build
	! CHECK_ODB=$(CASES)/floorplan_broken_lane.odb \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_floorplan
	grep -q "not MY and R0" $(LANE_LOGS)/case_floorplan.log
	grep -q "m_axis_tvalid is on the north edge" $(LANE_LOGS)/case_floorplan.log
	grep -q "ends at" $(LANE_LOGS)/case_floorplan.log
	@echo "check-cases: every check failed on its bad input"

# ============================================================================
# CI: the lane placed and judged, both levels early, no withdrawn macro
# ============================================================================
ci-flow: lane-gate check-floorplan early-lane check-withdrawn early-top

# ============================================================================
# Own checks
# ============================================================================
check-reset-x:
	tclsh scripts/reset_x.tcl

check-own-cases: lane-place
	LANE_ODB=$(LANE_RESULTS)/3_place.odb tclsh scripts/check_cases.tcl

# Flat timing and clock reports of the routed levels. The inputs are not
# rebuilt here, so that any netlists and parasitics can be given.
.PHONY: flat-timing clock-report-lane clock-report-top

FLAT_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF     ?= $(TOP_RESULTS)/6_final.spef
FLAT_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
FLAT_LANE_SPEF    ?= $(LANE_RESULTS)/6_final.spef
FLAT_INPUTS        = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
                     FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
                     FLAT_FUNC_SDC=$(CURDIR)/$(TOP_SDC) FLAT_SHIFT_SDC=$(CURDIR)/$(TOP_SHIFT)
# Reports of each grade in a folder of their own
FLAT_DIR          := build/flat$(GRADE_NAME)

flat-timing:
	$(FLAT_INPUTS) FLAT_OUT=$(FLAT_DIR) sta -no_init -exit -threads 1 scripts/flat_timing.tcl

CLOCK_LANE_STAGE ?= 6_final
CLOCK_TOP_STAGE  ?= 6_final

clock-report-lane:
	for corner in slow fast; do \
	    CLOCK_ODB=$(LANE_RESULTS)/$(CLOCK_LANE_STAGE).odb CLOCK_SDC=$(LANE_RESULTS)/$(CLOCK_LANE_STAGE).sdc \
	    CLOCK_SPEF=$(if $(filter 6_final,$(CLOCK_LANE_STAGE)),$(LANE_RESULTS)/6_final.spef) CLOCK_CORNER=$$corner \
	    CLOCK_REPORT=$(FLAT_DIR)/clock_mre_lane_database_$$corner.txt \
	        openroad -no_init -exit -threads 1 scripts/clock_report.tcl || exit 1; \
	done

# The top's own database sees the lanes through their views, and the flat
# hierarchy shows the lanes' own registers.
clock-report-top:
	for corner in slow fast; do \
	    CLOCK_ODB=$(TOP_RESULTS)/$(CLOCK_TOP_STAGE).odb CLOCK_SDC=$(TOP_RESULTS)/$(CLOCK_TOP_STAGE).sdc \
	    CLOCK_SPEF=$(if $(filter 6_final,$(CLOCK_TOP_STAGE)),$(TOP_RESULTS)/6_final.spef) CLOCK_CORNER=$$corner \
	    CLOCK_LIBS=$(LANE_RESULTS)/mre_lane_$$corner.lib CLOCK_REPORT=$(FLAT_DIR)/clock_mre_database_$$corner.txt \
	        openroad -no_init -exit -threads 1 scripts/clock_report.tcl || exit 1; \
	    $(FLAT_INPUTS) CLOCK_CORNER=$$corner CLOCK_SDC=$(CURDIR)/$(TOP_SDC) CLOCK_REPORT=$(FLAT_DIR)/clock_mre_flat_$$corner.txt \
	        sta -no_init -exit -threads 1 scripts/clock_report.tcl || exit 1; \
	done

# ----------------------------------------------------------------------------
# Final databases: SLVT share, channels, lane floorplan and withdrawn macros
# ----------------------------------------------------------------------------
.PHONY: check-slvt check-channels check-floorplan-final check-withdrawn-final

check-slvt:
	for odb in $(LANE_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.odb; do \
	    CHECK_ODB=$$odb openroad -exit -no_init -threads 2 scripts/check_slvt.tcl || exit 1; \
	done

check-channels:
	CHECK_ODB=$(TOP_RESULTS)/6_final.odb openroad -exit -no_init -threads 2 scripts/check_channels.tcl

check-floorplan-final:
	CHECK_ODB=$(LANE_RESULTS)/6_final.odb CHECK_FINAL=1 \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final

check-withdrawn-final:
	tclsh scripts/check_withdrawn.tcl $(LANE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v \
	    $(LANE_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v

# ----------------------------------------------------------------------------
# Scan shift through every chain, the top flat with its lanes
# ----------------------------------------------------------------------------
.PHONY: check-scan-lane check-scan-top check-scan-case

SCAN_LANE_NETLIST ?= $(LANE_RESULTS)/6_final.v
SCAN_TOP_NETLIST  ?= $(TOP_RESULTS)/6_final.v
SCAN_CASES        := build/scan/cases$(GRADE_NAME)

check-scan-lane:
	tclsh scripts/scan_shift.tcl $(SCAN_LANE_NETLIST)

check-scan-top:
	tclsh scripts/scan_shift.tcl $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST)

# A lane copy with one scan input moved must fail in trace and simulation
check-scan-case:
	mkdir -p $(SCAN_CASES)
	tclsh tests/cases/scan_broken_chain.tcl $(SCAN_LANE_NETLIST) $(SCAN_CASES)/scan_broken_chain.v
	! tclsh scripts/scan_shift.tcl $(SCAN_CASES)/scan_broken_chain.v >$(SCAN_CASES)/scan_broken_chain.log 2>&1
	grep -E '^scan_shift: chain [0-9]+ FAIL: broken: .*, scan_out repeats scan_in at no delay$$' \
	    $(SCAN_CASES)/scan_broken_chain.log

# ----------------------------------------------------------------------------
# Bad inputs of the checks on the routed levels
# ----------------------------------------------------------------------------
FINAL_CASES := $(WORK)/cases_final$(GRADE_NAME)

.PHONY: check-cases-final
check-cases-final: check-scan-case
	mkdir -p $(FINAL_CASES)
	CASE_OUT=$(FINAL_CASES) CASE_SPEF=$(FLAT_LANE_SPEF) CASE_NETLIST=$(FLAT_TOP_NETLIST) \
	    tclsh tests/cases/flat_unannotated.tcl
	! FLAT_OUT=$(FINAL_CASES)/flat_lane FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FINAL_CASES)/mre_lane_dropped.spef \
	    sta -no_init -exit -threads 1 scripts/flat_timing.tcl > $(FINAL_CASES)/flat_lane.log 2>&1
	grep -q "flat_timing: FAIL: unannotated loaded nets" $(FINAL_CASES)/flat_lane.log
	! FLAT_OUT=$(FINAL_CASES)/flat_top FLAT_TOP_NETLIST=$(FINAL_CASES)/mre_extra_buffer.v FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_LANE_NETLIST=$(FLAT_LANE_NETLIST) FLAT_LANE_SPEF=$(FLAT_LANE_SPEF) \
	    sta -no_init -exit -threads 1 scripts/flat_timing.tcl > $(FINAL_CASES)/flat_top.log 2>&1
	grep -q "flat_timing: FAIL: unannotated loaded nets" $(FINAL_CASES)/flat_top.log
	! FLAT_OUT=$(FINAL_CASES)/flat_reset FLAT_MODES=func FLAT_RESET_APB='u_resets/apb_pipe[2]*' $(FLAT_INPUTS) \
	    sta -no_init -exit -threads 1 scripts/flat_timing.tcl > $(FINAL_CASES)/flat_reset.log 2>&1
	grep -q "flat_timing: FAIL: reset source apb: no register matches" $(FINAL_CASES)/flat_reset.log
	CASE_IN=$(LANE_RESULTS)/6_final.odb CASE_OUT=$(FINAL_CASES)/clock_unconnected.odb \
	    openroad -exit -no_init -threads 1 tests/cases/clock_unconnected.tcl
	! CLOCK_ODB=$(FINAL_CASES)/clock_unconnected.odb CLOCK_SDC=$(LANE_RESULTS)/6_final.sdc CLOCK_CORNER=slow \
	    CLOCK_REPORT=$(FINAL_CASES)/clock_unconnected.txt \
	    openroad -no_init -exit -threads 1 scripts/clock_report.tcl > $(FINAL_CASES)/clock_unconnected.log 2>&1
	grep -q "clock_report: FAIL: no clock reaches a clock pin" $(FINAL_CASES)/clock_unconnected.log
	@echo "check-cases-final: every check failed on its bad input"

# ============================================================================
# Sign-off: both levels to GDS, the command, then the own checks
# ============================================================================
# Every step runs, and the target fails at the end if any failed. The lane
# is judged first, since the top's levels check reads its verdict.
OWN_CHECKS := check-reset-x check-withdrawn-final check-slvt check-channels check-floorplan-final \
              check-scan-lane check-scan-top flat-timing clock-report-lane clock-report-top \
              check-cases-final

.PHONY: signoff
# The lane's run comes first, since the top's levels check reads its
# verdict. The top's run and the own checks then go side by side.
# SIGNOFF_ARGS passes options to both runs, such as --release or --record.
signoff: lane-final top-final
	failed=0; mkdir -p build/signoff $(FLAT_DIR); \
	signoff run signoff/mre_lane$(GRADE_NAME).toml $(SIGNOFF_ARGS) --out build/signoff/mre_lane$(GRADE_NAME) || failed=1; \
	signoff run signoff/mre$(GRADE_NAME).toml $(SIGNOFF_ARGS) --out build/signoff/mre$(GRADE_NAME) \
	    > build/signoff/mre$(GRADE_NAME).log 2>&1 & top=$$!; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; failed=1; }; \
	done; \
	wait $$top || failed=1; \
	cat build/signoff/mre$(GRADE_NAME).log; \
	exit $$failed

# ============================================================================
# Layout pictures
# ============================================================================
# PICTURE_STAGE = 6_final takes the routed databases as they stand
PICTURE_STAGE ?= 3_place
PICTURE_DIR   := build/pictures$(GRADE_NAME)

pictures: $(if $(filter 3_place,$(PICTURE_STAGE)),lane-place top-place)
	mkdir -p $(PICTURE_DIR)
	PICTURE_ODB=$(LANE_RESULTS)/$(PICTURE_STAGE).odb PICTURE_PNG=$(PICTURE_DIR)/mre_lane_$(PICTURE_STAGE) PICTURE_RES=0.1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init scripts/picture.tcl
	PICTURE_ODB=$(TOP_RESULTS)/$(PICTURE_STAGE).odb PICTURE_PNG=$(PICTURE_DIR)/mre_$(PICTURE_STAGE) PICTURE_RES=0.25 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init scripts/picture.tcl

# ============================================================================
# Continuous integration
# ============================================================================
# Every landing: lock, design, bench, coverage and mutants at the top, where the lanes
# are tested, then the lane's flow and the constraint checks of both levels,
# in both grades.
# The bench and the lane's flow run side by side, each at its own thread count.
.PHONY: ci-parts
ci:
	$(MAKE) --no-print-directory -j4 ci-parts

ci-parts: ci-bench ci-flow early-grade check-reset-x check-own-cases check-cases

ci-bench:
	signoff run signoff/mre.toml --only lock,design,bench,coverage,mutants --out build/signoff/mre.ci

# ============================================================================
# Hand-off views
# ============================================================================
include flow/handoff.mk
