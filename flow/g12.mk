# A0 SETTINGS
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
export SDC_FILE = $(FLOW_SCRIPTS)../constraints/rainwater_pb_g12_func.sdc

# CLOCK TREE
# The grade's tree has A0's settings: SLVT register-group gates, A0's skew bound and the tree
# builder's own upper levels, evened out by threshold voltage at the finish. On the layout of
# the repaired RTL, the RVT x5 gates, x24 trunk buffers and skew bound of 12 ps that the grade
# had put its latest register at 315 ps at SS, and the same with SLVT x5 gates at 325 ps; with
# A0's tree it came to 296 ps, with 25.4 ps of skew.
# The SRAM clock pins are asked 45 ps ahead, not A0's 50: with 50 the latest register came to
# 305 to 310 ps at SS, and with 45 to 292 ps. The SRAM inputs take the hold buffers for the
# difference.
export SRAM_CLOCK_LEAD = 45
# The reset bypass paths of the shift mode get their hold delay in the layout (a removal miss
# of 2.3 ps at FF from ring_rst_n to ring_ready in the first grade layout).
export TEST_MODE_HOLD = 1

# PINS
# A0's committed abstract gives every pin's layer and place.
export PIN_REFERENCE_LEF = $(FLOW_SCRIPTS)../views/rainwater_pb.lef

# SHORTEST PORT PATHS
# An input whose shortest path runs through an arc between two output pins of one cell (a full
# adder's carry to its sum) gets a hold delay cell ahead of that cell, because the hand-off
# timing model does not follow such arcs (a falling wr_valid, 5 to 6 ps).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)port_arcs.tcl
export PORT_ARC_DELAY_CELL = HB1xp67_ASAP7_75t_R

# FINISH
# After the clock Vt ECO, each write-link or scan input pin under PORT_HOLD_SLACK ps of hold at
# FF gets a hold delay cell beside its register, as in both derivatives: with the grade's new
# tree the repairs left scan_in[7] 3.4 ps short of hold at FF in sign-off.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)port_hold.tcl
export PRE_PORT_HOLD_TCL = $(FLOW_SCRIPTS)clock_vt.tcl
export PORT_HOLD_INPUTS = wr_valid wr_addr* wr_data* scan_in*
export PORT_HOLD_SLACK = 14
export PORT_HOLD_CELL = HB1xp67_ASAP7_75t_R
