# A0 SETTINGS
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# FLOORPLAN
# The derivative's site: A0's height, 80% of its width. A0's three macro pairs, channels and
# gaps leave 19.87 um for each side region, under the 20 um that the macro script asks of A0.
export DIE_WIDTH = 212.49
export SIDE_REGION_MIN = 19

# FLOORPLAN TARGETS
# The site replaces the requirements' 3:2 aspect and 48% starting utilization for this level.
export TARGET_DIE_WIDTH = 212.49
export TARGET_UTILIZATION = 59.3
export TARGET_ASPECT = 1.13
export TARGET_SIDE_REGION = 19

# SPARES
# The grid is sized at placement; repair and the tree add about 5% to the cells after it, which
# took A0's 3.2% share to 2.99% of the derivative's final cell area in the first layout.
export SPARE_SHARE = 0.035

# PINS
# West and east pins as in A0's committed abstract; the north and south pins move as one group
# over this level's B2|B3 channel.
export PIN_REFERENCE_LEF = $(FLOW_SCRIPTS)../views/rainwater_pb.lef
export PIN_REFERENCE_NARROW = 1

# CLOCK TREE
# x5 register-group gates, as SLVT cells like A0's, and x24 trunk buffers: with A0's x2 gates and
# no trunk buffers the derivative's latest register came to 297.8 ps at SS, and 276.4 ps with
# these. With A0's skew bound of 30 the routed skew of a release 1.6 layout came to 29.2 ps; with
# the grade's former 12, to 20.7 ps, but the builder balanced with 258 trunk buffers where it had
# used 105, and the latest register came to 324.2 ps.
export CTS_MAX_SKEW = 20
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL

# GLOBAL ROUTE
# The repair after global routing keeps the slew limit with a 10% margin: the first layouts
# left the net from one write-link input buffer, 77 um up the west region to its register, at
# 325 ps against the 320 ps limit after detailed routing. The same step puts hold delay cells
# off the shortest port paths through arcs between output pins, as for the grade.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)route_slew.tcl
export GRT_SLEW_MARGIN = 10
export PORT_ARC_DELAY_CELL = HB1xp67_ASAP7_75t_R

# FINISH
# The write-link inputs reach their registers through one input buffer, on nets whose capacitance
# the layout's estimates put at more than twice the extracted value, so the repairs left
# wr_data[289] with 1.8 ps of hold at FF in sign-off. The routed layout is timed with extracted
# wires, and each input pin under PORT_HOLD_SLACK ps at FF gets a hold delay cell beside its
# register. The 14 ps leave room for sign-off's extraction, which read up to 3 ps less on these
# paths, and for the delivered views, which read about 4 ps less again.
# Ahead of it the routed tree is evened out by threshold voltage with A0's settings. Without that
# the skew came to 32.1 ps at SS; with leaf buffers alone made LVT, to 30.2 ps, from the 16
# registers of a gate that drives them without a buffer, 16.4 ps before the mean.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)port_hold.tcl
export PRE_PORT_HOLD_TCL = $(FLOW_SCRIPTS)clock_vt.tcl
export PORT_HOLD_INPUTS = wr_valid wr_addr* wr_data* scan_in*
export PORT_HOLD_SLACK = 14
export PORT_HOLD_CELL = HB1xp67_ASAP7_75t_R
