# A0 SETTINGS
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# DESIGN
# Two 256x64 macros for each of A0's 256x128, with constraints that derate them by name.
export SDC_FILE = $(FLOW_SCRIPTS)../constraints/rainwater_pb_m64_func.sdc
export SRAM_MACRO = fakeram_256x64

# FLOORPLAN
# Each of A0's macro places holds a stack of two halves in the same orientation. The upper half
# sits one M4 pitch above the lower, since abutted their 0.096 um M4 supply stripes would stand
# 0.048 um apart, under the 0.072 um that M4 asks beside a wide wire.
export MACRO_STACK = 2
export STACK_GAP = 0.048

# PINS
# A0's committed abstract gives every pin's layer and place.
export PIN_REFERENCE_LEF = $(FLOW_SCRIPTS)../views/rainwater_pb.lef

# CLOCK TREE
# The x5 register-group gates and x24 trunk buffers of the speed grade and the narrow derivative.
# With A0's x2 gates the first layout's latest register came to 316.4 ps at SS, with 38.7 ps of
# skew; with these and a skew bound of 20, to 305.7 ps and 37.8 ps. Neither meets its target,
# and the bounds of 12 and 30, SRAM leads of 25 and 45 ps asked and leaf buffers sized by their
# registers' arrival all came out worse (closure record, Clock tree).
export CTS_MAX_SKEW = 20
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_R
export CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
# The reset bypass paths of the shift mode get their hold delay in the layout, as in the speed
# grade: the first routed derivative missed removal by 10.4 ps at FF from ring_rst_n to
# u_ring.ring_ready in the shift mode.
export TEST_MODE_HOLD = 1

# FINISH
# The routed tree is evened out by threshold voltage alone, with no cell moved and no wire
# changed: a register-group gate whose latest register comes more than 12 ps after the
# registers' mean at SS takes the SLVT cell, and a leaf buffer whose earliest register then
# comes more than 10 ps before the mean the LVT cell. The tree builder had left the gated
# registers up to 18 ps after the latest free one.
export PRE_PORT_HOLD_TCL = $(FLOW_SCRIPTS)clock_vt.tcl
export CLOCK_VT_LATE = 12
export CLOCK_VT_EARLY = 10
# After the clock Vt ECO, each write-link or scan input pin under PORT_HOLD_SLACK ps of hold at
# FF gets a hold delay cell beside its register, as in the narrow derivative. The repairs had
# left wr_data[12] with 1.2 ps and scan_in[0] with 2.1 ps in sign-off, and the delivered views
# read -2.2 ps on scan_in[0].
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)port_hold.tcl
export PORT_HOLD_INPUTS = wr_valid wr_addr* wr_data* scan_in*
export PORT_HOLD_SLACK = 14
export PORT_HOLD_CELL = HB1xp67_ASAP7_75t_R
