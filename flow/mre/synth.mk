# ============================================================================
# synth.mk : top design, sources and synthesis settings
# ============================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = mre
export DESIGN_NICKNAME = mre

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
# The lanes are hardened and synthesised as black boxes. The reader still
# wants every module that the lane names, so the lane RTL comes along.
export VERILOG_FILES          ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
                                 $(sort $(wildcard $(ROOT)/rtl/top/*.sv)) \
                                 $(sort $(wildcard $(ROOT)/rtl/lane/*.sv))
export SYNTH_BLACKBOXES        = mre_lane
export SYNTH_CANONICALIZE_TCL  = $(ROOT)/flow/mre/synth_canonicalize.tcl
export SDC_FILE                = $(ROOT)/constraints/mre.func.sdc
export FLOW_SDC                = $(SDC_FILE)

# Scan ports are free in the flow and held by case analysis in sign-off
export SCAN_FREE      = 1

# ----------------------------------------------------------------------------
# Memories and the lane views
# ----------------------------------------------------------------------------
# Synthesis sees the lanes as black boxes from their RTL ports, so that the
# netlist can be built before the lane is placed. Later stages take the lane
# views once they exist. The register file's view only lets the reader parse
# the lane RTL.
MEMSET ?= $(ROOT)/build/memset
LANE   ?= $(ROOT)/build/flow/results/asap7/mre_lane/base
export ADDITIONAL_LEFS = $(MEMSET)/lef/fakeram_256x64.lef $(wildcard $(LANE)/mre_lane.lef)
export ADDITIONAL_LIBS = $(MEMSET)/lib/fakeram_256x64.lib $(MEMSET)/lib/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export CORNER                  = WC
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_CLOCK_PERIOD_IN_PS  = 943

