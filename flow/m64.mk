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
# A0's SLVT register-group gates, A0's skew bound and the tree builder's own upper levels. With
# the RVT x5 gates, x24 trunk buffers and skew bound of 20 that the derivative had, the layout of
# the repaired RTL put its skew at 31.3 ps at FF and a port register 1.8 ps behind the mean
# there, and with the same gates as SLVT cells the latest register came to 326.6 ps at SS; with
# A0's tree, 289.0 ps, with 27.8 / 23.6 ps of skew at SS / FF.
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
# The port registers are asked 25 ps ahead. With A0's 20 on the derivative's earlier tree (RVT
# x5 gates, x24 trunk buffers) the earliest of them came 1.7 ps behind the registers' mean at FF
# and the latest register 327.7 ps at SS; with 25, 1.8 ps behind and 294.3 ps.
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
# The routed tree is evened out by threshold voltage with A0's settings, ahead of the input
# hold ECO.
export PRE_PORT_HOLD_TCL = $(FLOW_SCRIPTS)clock_vt.tcl
# After the clock Vt ECO, each write-link or scan input pin under PORT_HOLD_SLACK ps of hold at
# FF gets a hold delay cell beside its register, as in the narrow derivative. The repairs had
# left wr_data[12] with 1.2 ps and scan_in[0] with 2.1 ps in sign-off, and the delivered views
# read -2.2 ps on scan_in[0].
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)port_hold.tcl
export PORT_HOLD_INPUTS = wr_valid wr_addr* wr_data* scan_in*
export PORT_HOLD_SLACK = 14
export PORT_HOLD_CELL = HB1xp67_ASAP7_75t_R
