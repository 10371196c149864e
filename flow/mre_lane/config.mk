# ============================================================================
# config.mk : lane partition flow settings
# ============================================================================
# Settings stand in one file a stage, so that a change reruns only the
# stages from its own on.
ROOT := $(realpath $(dir $(DESIGN_CONFIG))/../..)

include $(ROOT)/flow/mre_lane/synth.mk
include $(ROOT)/flow/mre_lane/floorplan.mk
include $(ROOT)/flow/mre_lane/place.mk
include $(ROOT)/flow/mre_lane/cts.mk
include $(ROOT)/flow/mre_lane/route.mk
include $(ROOT)/flow/mre_lane/final.mk

# A speed grade's flow variant sets some of these again, in files named as
# the base ones, so that each stays with its stage.
include $(wildcard $(ROOT)/flow/mre_lane/$(FLOW_VARIANT)/*.mk)
