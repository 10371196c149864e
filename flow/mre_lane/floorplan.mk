# ============================================================================
# floorplan.mk : lane corners, floorplan and scan swap settings
# ============================================================================

# ----------------------------------------------------------------------------
# Corners for placement and repair
# ----------------------------------------------------------------------------
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Core 209.52 x 82.08 um: 3,880 sites by 304 rows, for 52% on the routed
# lane (50.4% placed, 8,665 um2 of cells, taps and memories). A row count
# that is a multiple of 8 puts the M4 pins of memories flush with either
# core edge on M4 tracks, and the core starts 2.16 um up for the same reason.
export DIE_AREA            = 0 0 211.68 86.40
export CORE_AREA           = 1.08 2.16 210.60 84.24
export MACRO_PLACEMENT_TCL = $(ROOT)/flow/mre_lane/macros.tcl
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export TAPCELL_TCL         = $(ROOT)/flow/common/taps.tcl
export PDN_TCL             = $(ROOT)/flow/mre_lane/pdn.tcl

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------
export POST_FLOORPLAN_TCL  = $(ROOT)/flow/common/scan_swap.tcl
