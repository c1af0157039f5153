# A0 SETTINGS
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
export SDC_FILE = $(FLOW_SCRIPTS)../constraints/rainwater_pb_g12_func.sdc

# CLOCK TREE
# The tree builder compares only its own skew with the bound and reports a reserve for routing
# beside it, and the two together came within 0.3 ps of the routed skew at SS. The bound leaves
# that reserve (about 16 ps) under the 30 ps target.
export CTS_MAX_SKEW = 12
# Each register group's gate is the x5 cell, and the upper tree levels the x24 buffer; with the
# x2 gates of A0 the latest register came to 322 to 330 ps at SS.
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_R
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
# The SRAM clock pins are asked 45 ps ahead, not A0's 50: with 50 the latest register came to
# 305 to 310 ps at SS, and with 45 to 292 ps. The SRAM inputs take the hold buffers for the
# difference.
export SRAM_CLOCK_LEAD = 45
# The reset bypass paths of the shift mode get their hold delay in the layout (a removal miss
# of 2.3 ps at FF from ring_rst_n to ring_ready in the first grade layout).
export TEST_MODE_HOLD = 1

# SPARES
# The grade's cell area grows by about 9% after placement, more than A0's, and with A0's 3.2%
# its spares came to 2.93% of the final cell area (run record_reset_g12). Its grid aims at 3.4%
# and shrinks its pitch in steps of 0.25 um: in A0's steps of 1 um the next pitch took the
# spares from 182.8 to 232.7 um2 and the cell area to 6,320 um2, over the grade's goal.
export SPARE_SHARE = 0.034
export SPARE_PITCH_STEP = 0.25

# PINS
# A0's committed abstract gives every pin's layer and place.
export PIN_REFERENCE_LEF = $(FLOW_SCRIPTS)../views/rainwater_pb.lef

# SHORTEST PORT PATHS
# An input whose shortest path runs through an arc between two output pins of one cell (a full
# adder's carry to its sum) gets a hold delay cell ahead of that cell, because the hand-off
# timing model does not follow such arcs (a falling wr_valid, 5 to 6 ps).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)port_arcs.tcl
export PORT_ARC_DELAY_CELL = HB1xp67_ASAP7_75t_R
