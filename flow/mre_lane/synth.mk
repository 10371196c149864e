# ============================================================================
# synth.mk : lane design, sources and synthesis settings
# ============================================================================
export PLATFORM        = asap7
export DESIGN_NAME     = mre_lane
export DESIGN_NICKNAME = mre_lane

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES ?= $(sort $(wildcard $(ROOT)/rtl/common/*.sv)) \
                        $(sort $(wildcard $(ROOT)/rtl/lane/*.sv))
export SDC_FILE       = $(ROOT)/constraints/mre_lane.func.sdc
export FLOW_SDC       = $(SDC_FILE)

# Scan ports are free in the flow and held by case analysis in sign-off
export SCAN_FREE      = 1

# ----------------------------------------------------------------------------
# Memories from the restricted set
# ----------------------------------------------------------------------------
MEMSET = $(ROOT)/build/memset
export ADDITIONAL_LEFS = $(MEMSET)/lef/fakeram_256x64.lef $(MEMSET)/lef/fakeregfile_128x64.lef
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

# Registers that the RTL leaves unknown until loaded stay registers
export SYNTH_SCRIPT            = $(ROOT)/flow/common/synth.tcl

