# DESIGN
export DESIGN_NAME = rainwater_pb
export PLATFORM = asap7
export FLOW_SCRIPTS := $(dir $(lastword $(MAKEFILE_LIST)))
export SDC_FILE = $(FLOW_SCRIPTS)../constraints/rainwater_pb_func.sdc
# The SRAM macro: every script takes its name, LEF and Liberty from here.
export SRAM_MACRO = fakeram_256x128
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM_MACRO).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM_MACRO).lib

# LIBRARIES
# RVT comes first, so flops, ties and clock buffers are RVT; LVT and SLVT are for repair.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC

# FLOORPLAN
# The frozen outline (um). outline.tcl checks it against the macro stack.
export DIE_WIDTH = 265.626
export DIE_HEIGHT = 189.0
export CORE_MARGIN = 2.16
export MIDDLE_CHANNEL = 16
# The spare grid aims at 3.4% of the cell area at placement and shrinks its pitch in steps of
# 0.25 um. The cells grow by about 8% after placement, so A0's earlier 3.2% came to 3.0008% of
# the final cell area, and revision B's 17 new cells took it to 2.9998%.
export SPARE_SHARE = 0.034
export SPARE_PITCH_STEP = 0.25
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)scan_swap.tcl
export REMOVE_ABC_BUFFERS = 0
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)macros.tcl
export PIN_CHANNEL = 20
export PAIR_GAP = 4
export MACRO_KEEPOUT = 2
export TAPCELL_TCL = $(FLOW_SCRIPTS)taps.tcl
export RESERVED_TRACK_STEP = 3
export POST_TAPCELL_TCL = $(FLOW_SCRIPTS)through_tracks.tcl
export PDN_TCL = $(FLOW_SCRIPTS)power.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)power_stacks.tcl
export POWER_STACK_PITCH = 2.7

# LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export MAIN_SCAN_CHAINS = 8
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)spares.tcl
export SPARE_COPIES = 2
export SPARE_REACH = 16
export SCAN_ENABLE_BIN = 25
export SCAN_ENABLE_FANOUT = 40
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)placed.tcl
# The placement estimate of setup lies 80 to 150 ps under sign-off's on this block, so the
# repair after placement aims at no margin; the flag paths get theirs from the tree on.
export PLACE_SETUP_MARGIN = 0
export PLACE_DENSITY = 0.45
# Timing-driven placement weights nets by slack but keeps none of its trial buffers: with them
# it left 4,685 buffers that the placed design did not need.
export GPL_KEEP_OVERFLOW = 0
export SKIP_REPORT_METRICS = 1

# CORNERS
# Repair after the tree sees setup at SS and hold at SS and FF. The SRAM has one typical view,
# which both corners read.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_SCRIPTS)clock_sinks.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)clock_tree.tcl
export FUNCTIONAL_SDC = $(SDC_FILE)
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT buffers keep the insertion delay under its 300 ps target: with LVT it reached 303 ps at
# the latest sink. About 350 buffers add well under a point to the SLVT share.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
export CTS_MAX_SKEW = 30
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} $(CTS_SKEW_ARGS)
export CLOCK_ROOT_BUFFER = BUFx24_ASAP7_75t_SL
# Each register group's gate is the SLVT cell, like the tree's buffers: the gate is a stage on the
# clock path of 93% of the registers. With the RVT gate the routed tree put the mean register at
# 276 ps at SS and the latest at 317 ps, with 36 ps of skew; with the SLVT gate the tree builder
# needed one buffer level less on most branches, and the mean came to 245 ps.
export CLOCK_GATE_CELL = ICGx2_ASAP7_75t_SL
export CLOCK_WIRE_LAYER = M5
# The tree builder is asked to clock the SRAM pins 50 ps and the write and request port
# registers 20 ps ahead of the registers' mean at SS.
export SRAM_CLOCK_LEAD = 50
export PORT_REGISTERS = ^u_write_in\.in_(addr|data|valid)|^u_tracker\.port_(request|valid)
export PORT_CLOCK_LEAD = 20

# TIMING REPAIR AFTER THE TREE
# The hold margin covers the gap between the layout's estimate and the extracted wires, which
# left 1 ps at FF with a margin of 10. Buffer removal is off, because it took the input buffer
# off a port (wr_valid) and every port must meet a buffer.
# Setup after the tree is repaired to 10 ps of the layout's estimate, which left about 100 ps
# at sign-off; the setup margin that the repairs used to keep (60 and 40 ps) went into cells.
export SETUP_SLACK_MARGIN = 10
# The paths from the tracker's flags are held to the clock less this much, and the 30 ps
# uncertainty, from the tree on.
export FLAG_SETUP_MARGIN = 130
export HOLD_SLACK_MARGIN = 20
export SKIP_BUFFER_REMOVAL = 1

# FINISH
# The routed tree is evened out by threshold voltage alone, with no cell moved and no wire
# changed (flow/clock_vt.tcl): a register-group gate whose latest register comes more than
# CLOCK_VT_LATE ps after the registers' mean at SS takes the SLVT cell, and a leaf buffer whose
# earliest register then comes more than CLOCK_VT_EARLY ps before the mean the LVT cell.
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)clock_vt.tcl
export PRE_PORT_HOLD_TCL = $(FLOW_SCRIPTS)final_rc.tcl
export CLOCK_VT_LATE = 12
export CLOCK_VT_EARLY = 10
