# A0 SETTINGS
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
export SDC_FILE = $(FLOW_SCRIPTS)../constraints/rainwater_pb_g12_func.sdc
