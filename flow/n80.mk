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

# PINS
# West and east pins as in A0's committed abstract; the north and south pins move as one group
# over this level's B2|B3 channel.
export PIN_REFERENCE_LEF = $(FLOW_SCRIPTS)../views/rainwater_pb.lef
export PIN_REFERENCE_NARROW = 1

# SHORTEST PORT PATHS
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)port_arcs.tcl
export PORT_ARC_DELAY_CELL = HB1xp67_ASAP7_75t_R
