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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(WORK) \
       DONT_USE_CELLS="$(DONT_USE)"

.PHONY: lane-grt-timing pictures ci ci-bench check-reset-x check-own-cases memset check-withdrawn \
        lane-netlist lane-synth lane-floorplan lane-global-place lane-place lane-gate lane-cts lane-abstract \
        top-netlist top-synth top-floorplan top-place \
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
LANE_VARIANT ?= base
LANE_CORES   ?= 8
LANE_RTL     ?= $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
LANE_RESULTS := $(WORK)/results/asap7/mre_lane/$(LANE_VARIANT)
LANE_LOGS    := $(WORK)/logs/asap7/mre_lane/$(LANE_VARIANT)
LANE_STAMPS  := $(STAMPS)/mre_lane/$(LANE_VARIANT)
LANE_ORFS     = $(ORFS) DESIGN_CONFIG=$(LANE_CONFIG) FLOW_VARIANT=$(LANE_VARIANT) NUM_CORES=$(LANE_CORES) \
                VERILOG_FILES="$(abspath $(LANE_RTL))"

LANE_NETLIST_INPUTS := $(LANE_RTL) flow/mre_lane/synth.mk \
                       build/memset/lib/fakeram_256x64.lib build/memset/lib/fakeregfile_128x64.lib
# Each stage reads its own settings and those of the stages before it
LANE_FLOORPLAN_INPUTS := $(LANE_RESULTS)/1_synth.odb $(LANE_RESULTS)/1_synth.sdc \
                         flow/mre_lane/synth.mk flow/mre_lane/floorplan.mk flow/common/scan_swap.tcl \
                         flow/mre_lane/macros.tcl flow/common/taps.tcl flow/mre_lane/pdn.tcl \
                         build/memset/lef/fakeram_256x64.lef build/memset/lef/fakeregfile_128x64.lef
LANE_PLACE_INPUTS := $(LANE_RESULTS)/2_floorplan.odb $(LANE_RESULTS)/2_floorplan.sdc \
                     flow/mre_lane/synth.mk flow/mre_lane/floorplan.mk flow/mre_lane/place.mk \
                     flow/mre_lane/pins.tcl flow/common/scan_stitch.tcl

lane-netlist: memset
	$(STAGE) $(LANE_STAMPS)/netlist.hash $(LANE_NETLIST_INPUTS) -- \
	    bash -c '$(LANE_ORFS) clean_synth && $(LANE_ORFS) ASAP7_USE_VT="$(SYNTH_VT)" $(LANE_RESULTS)/1_2_yosys.v'

# The database reads the constraints that the netlist step copied, so they
# are copied afresh here.
lane-synth: lane-netlist
	$(STAGE) $(LANE_STAMPS)/synth.hash $(LANE_RESULTS)/1_2_yosys.v constraints/mre_lane.func.sdc flow/mre_lane/synth.mk -- \
	    bash -c 'cp constraints/mre_lane.func.sdc $(LANE_RESULTS)/1_2_yosys.sdc && $(LANE_ORFS) do-1_synth'

lane-floorplan: lane-synth
	$(STAGE) $(LANE_STAMPS)/floorplan.hash $(LANE_FLOORPLAN_INPUTS) -- \
	    $(LANE_ORFS) do-floorplan

lane-global-place: lane-floorplan
	$(STAGE) $(LANE_STAMPS)/global_place.hash $(LANE_PLACE_INPUTS) -- \
	    $(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

lane-place: lane-global-place
	$(STAGE) $(LANE_STAMPS)/place.hash $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_RESULTS)/2_floorplan.sdc \
	    flow/mre_lane/synth.mk flow/mre_lane/floorplan.mk flow/mre_lane/place.mk flow/common/supplies.tcl -- \
	    $(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# Constraints, memories and supplies of the placed lane, in each mode. The
# legalised database is judged, since the grid check needs cells on rows.
lane-gate: lane-place
	$(STAGE) $(LANE_STAMPS)/gate.hash $(LANE_RESULTS)/3_place.odb flow/common/gate.tcl \
	    constraints/mre_lane.func.sdc constraints/mre_lane.shift.sdc -- \
	    bash -c 'for mode in func shift; do \
	                 GATE_ODB=$(LANE_RESULTS)/3_place.odb GATE_SDC=$(CURDIR)/constraints/mre_lane.$$mode.sdc \
	                 GATE_ENDPOINTS=$$([ $$mode = func ] && echo 1 || echo 0) \
	                 $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/gate.tcl RUN_LOG_NAME_STEM=3_gate_$$mode || exit 1; \
	             done'

# Placement judged with global-route parasitics
lane-grt-timing: lane-place
	$(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/grt_timing.tcl RUN_LOG_NAME_STEM=grt_timing

lane-cts: lane-place
	$(STAGE) $(LANE_STAMPS)/cts.hash $(LANE_RESULTS)/3_place.odb $(LANE_RESULTS)/3_place.sdc \
	    flow/mre_lane/synth.mk flow/mre_lane/floorplan.mk flow/mre_lane/place.mk flow/mre_lane/cts.mk \
	    flow/common/cts_pre.tcl flow/common/cts_post.tcl constraints/mre_lane.func.sdc -- \
	    $(LANE_ORFS) do-cts

# Views for the top, one corner a session, from the latest lane database
LANE_VIEW_STAGE ?= 3_place
lane-abstract: lane-place
	$(STAGE) $(LANE_STAMPS)/abstract.hash $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb flow/mre_lane/abstract.tcl \
	    constraints/mre_lane.func.sdc flow/mre_lane/synth.mk flow/mre_lane/floorplan.mk -- \
	    bash -c 'for corner in slow typical fast; do \
	                 ABSTRACT_ODB=$(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb ABSTRACT_CORNER=$$corner \
	                 ABSTRACT_PROPAGATED=$(if $(filter 3_%,$(LANE_VIEW_STAGE)),0,1) ABSTRACT_DIR=$(LANE_RESULTS) \
	                 $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/mre_lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	                 || exit 1; \
	             done'

# ============================================================================
# Top level
# ============================================================================
TOP_CONFIG  := flow/mre/config.mk
TOP_VARIANT ?= base
TOP_CORES   ?= 4
TOP_RTL     ?= $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv rtl/lane/*.sv))
TOP_RESULTS := $(WORK)/results/asap7/mre/$(TOP_VARIANT)
TOP_STAMPS  := $(STAMPS)/mre/$(TOP_VARIANT)
TOP_ORFS     = $(ORFS) DESIGN_CONFIG=$(TOP_CONFIG) FLOW_VARIANT=$(TOP_VARIANT) NUM_CORES=$(TOP_CORES) \
               VERILOG_FILES="$(abspath $(TOP_RTL))" LANE=$(LANE_RESULTS)

# The netlist alone, with the lanes as black boxes: enough for --early
top-netlist: memset
	$(STAGE) $(TOP_STAMPS)/netlist.hash $(TOP_RTL) flow/mre/synth.mk flow/mre/synth_canonicalize.tcl \
	    build/memset/lib/fakeram_256x64.lib build/memset/lib/fakeregfile_128x64.lib -- \
	    bash -c '$(TOP_ORFS) clean_synth && $(TOP_ORFS) ASAP7_USE_VT="$(SYNTH_VT)" $(TOP_RESULTS)/1_2_yosys.v'

top-synth: top-netlist lane-abstract
	$(STAGE) $(TOP_STAMPS)/synth.hash $(TOP_RESULTS)/1_2_yosys.v constraints/mre.func.sdc flow/mre/synth.mk \
	    $(LANE_RESULTS)/mre_lane.lef $(LANE_RESULTS)/mre_lane_slow.lib -- \
	    bash -c 'cp constraints/mre.func.sdc $(TOP_RESULTS)/1_2_yosys.sdc && $(TOP_ORFS) do-1_synth'

top-floorplan: top-synth
	$(STAGE) $(TOP_STAMPS)/floorplan.hash $(TOP_RESULTS)/1_synth.odb $(TOP_RESULTS)/1_synth.sdc \
	    flow/mre/synth.mk flow/mre/floorplan.mk \
	    $(LANE_RESULTS)/mre_lane.lef flow/common/scan_swap.tcl \
	    flow/mre/outline.tcl flow/mre/macros.tcl flow/common/taps.tcl flow/mre/pdn.tcl -- \
	    $(TOP_ORFS) do-floorplan

top-place: top-floorplan
	$(STAGE) $(TOP_STAMPS)/place.hash $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc \
	    flow/mre/synth.mk flow/mre/floorplan.mk flow/mre/place.mk flow/mre/pins.tcl \
	    flow/common/scan_stitch.tcl flow/common/supplies.tcl $(LANE_RESULTS)/mre_lane_slow.lib $(LANE_RESULTS)/mre_lane_fast.lib -- \
	    $(TOP_ORFS) do-place

# ============================================================================
# Checks
# ============================================================================
check-withdrawn: lane-netlist top-netlist
	tclsh scripts/check_withdrawn.tcl $(LANE_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.v

check-floorplan: lane-place
	CHECK_ODB=$(LANE_RESULTS)/3_place.odb \
	    $(LANE_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

early-lane: lane-place
	signoff run signoff/mre_lane.toml --early $(LANE_RESULTS)/3_place.odb --out build/signoff/mre_lane.early

early-top: top-netlist
	signoff run signoff/mre.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/mre.early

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

# ============================================================================
# Layout pictures
# ============================================================================
pictures: lane-place top-place
	mkdir -p build/pictures
	PICTURE_ODB=$(LANE_RESULTS)/3_place.odb PICTURE_PNG=build/pictures/mre_lane PICTURE_RES=0.1 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init scripts/picture.tcl
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_PNG=build/pictures/mre PICTURE_RES=0.25 \
	    QT_QPA_PLATFORM=offscreen openroad -no_init scripts/picture.tcl

# ============================================================================
# Continuous integration
# ============================================================================
# Every landing: lock, design, bench and mutants at the top, where the lanes
# are tested, then the lane's flow and the constraint checks of both levels.
ci: ci-bench ci-flow check-reset-x check-own-cases check-cases

ci-bench:
	signoff run signoff/mre.toml --only lock,design,bench,mutants --out build/signoff/mre.ci
