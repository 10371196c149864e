# ============================================================================
# floorplan.mk : top corners, floorplan and scan swap settings
# ============================================================================

# ----------------------------------------------------------------------------
# Corners for placement and repair
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MEMSET)/lib/fakeram_256x64.lib $(LANE)/mre_lane_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MEMSET)/lib/fakeram_256x64.lib $(LANE)/mre_lane_fast.lib

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die, core and lane positions follow from the lane's size (outline.tcl).
OUTLINE := $(if $(wildcard $(LANE)/mre_lane.lef),$(shell tclsh $(ROOT)/flow/mre/outline.tcl $(LANE)/mre_lane.lef))
export DIE_AREA            = $(wordlist 1,4,$(OUTLINE))
export CORE_AREA           = $(wordlist 5,8,$(OUTLINE))
export LANE_WEST           = $(word 9,$(OUTLINE))
export LANE_SOUTH          = $(wordlist 10,13,$(OUTLINE))
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/mre/macros.tcl
export TAPCELL_TCL         = $(ROOT)/flow/common/taps.tcl
export PDN_TCL             = $(ROOT)/flow/mre/pdn.tcl

# Rows stop 0.54 um beside a macro, which leaves the east strip its rows,
# and 3 um above and below, which clears the channels between lanes.
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 3.0

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL  = $(ROOT)/flow/common/scan_swap.tcl
