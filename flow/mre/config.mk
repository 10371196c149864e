# ============================================================================
# config.mk : top-level flow settings
# ============================================================================
# Settings stand in one file a stage, so that a change reruns only the
# stages from its own on.
ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)

include $(ROOT)/flow/mre/synth.mk
include $(ROOT)/flow/mre/floorplan.mk
include $(ROOT)/flow/mre/place.mk
include $(ROOT)/flow/mre/cts.mk
include $(ROOT)/flow/mre/route.mk
include $(ROOT)/flow/mre/final.mk

# A speed grade's flow variant sets some of these again, in files named as
# the base ones, so that each stays with its stage.
include $(wildcard $(ROOT)/flow/mre/$(FLOW_VARIANT)/*.mk)
