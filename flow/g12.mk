# A0 SETTINGS
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
export SDC_FILE = $(FLOW_SCRIPTS)../constraints/rainwater_pb_g12_func.sdc

# CLOCK TREE
# The tree builder holds its own estimate of skew to this bound, and the first grade layout
# came to 30.1 ps at SS with the extracted wires under a bound of 30.
export CTS_MAX_SKEW = 27
# The reset bypass paths of the shift mode get their hold delay in the layout (a removal miss
# of 2.3 ps at FF from ring_rst_n to ring_ready in the first grade layout).
export TEST_MODE_HOLD = 1

# PINS
# A0's committed abstract gives every pin's layer and place.
export PIN_REFERENCE_LEF = $(FLOW_SCRIPTS)../views/rainwater_pb.lef
