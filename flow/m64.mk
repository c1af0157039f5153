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
# Leaves of at most 18 registers, built from every SLVT buffer size from x4 to x24. Left to
# itself, the tree builder gathered up to 45 registers under a leaf, and with the x12 and x24
# buffers alone it missed the asked leads by up to 10.8 ps and warned that it had too few sizes.
# On that tree each register's clock came 25 to 64 ps later on the global routes than on the
# placement estimate that the hold repair after the tree times (39 ps on average), so the hold
# repair on the routes added 2,036 cells, most of them at the write-port registers, and the
# cell area went over its goal. With these leaves the clock came 12 to 31 ps later (20 on
# average) and that repair added 526 cells (closure record, Leaves and repair after the reset
# changes).
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 18 -buf_list {$(CTS_BUF_LIST)} $(CTS_SKEW_ARGS)
# The port registers are asked 25 ps ahead. With A0's 20 on this tree the earliest of them
# came 1.7 ps behind the registers' mean at FF and the latest register 327.7 ps at SS; with 25,
# 1.8 ps behind and 294.3 ps.
export PORT_CLOCK_LEAD = 25

# The reset bypass paths of the shift mode get their hold delay in the layout, as in the speed
# grade: the first routed derivative missed removal by 10.4 ps at FF from ring_rst_n to
# u_ring.ring_ready in the shift mode.
export TEST_MODE_HOLD = 1

# TIMING REPAIR AFTER THE TREE
# Setup is first repaired on the global routes. After the tree, a few endpoints miss on the
# placement estimate (three on the layout of run record_reset_m64, eleven with these leaves),
# scan outputs and read-data ports among them, whose long wires sizing cannot mend; the repair's
# buffering step then resized 2,502 cells and added 1,192 buffers over paths that met. On the
# global routes the design repair buffers the long nets, and the setup repair met the two
# endpoints left by resizing 172 cells.
export TREE_SETUP_REPAIR = 0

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
