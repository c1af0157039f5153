# SYNTHESIS
# gatesyn runs tools/synth.tcl; its settings come from the environment.
SYNTHESIZE = SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(FUNC_SDC) WQ_DEPTH=$(WQ_DEPTH) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
  RTL_FILES="$(RTL)" gatesyn $(PROJECT)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

# LAYOUT
# The stock flow runs every OpenROAD step in laypnr, and so do the flow's own scripts and the
# project's own checks of the layout and spare-cell maps.
# laypnr's tree builder spends skew on setup slack unless -max_skew bounds it, so the bound
# is the layout settings' CTS_MAX_SKEW (ps), which the stock flow expands.
LAYOUT_TOOL = OPENROAD_EXE=/usr/local/bin/laypnr CTS_SKEW_ARGS='-max_skew $$(CTS_MAX_SKEW) -latency_as_skew'
LAYOUT_RUN = /usr/local/bin/laypnr -exit

# ECO ROUTING
# laypnr's detailed router cures antenna violations with new cells unless it is told to use
# metal alone, and a metal-only respin can place none.
ECO_ROUTE_ARGS = -bridge_antennas

# EQUIVALENCE
# eqcheck proves the placed netlist against gatesyn's reference of the RTL.
EQUIVALENCE = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) $(PROJECT)/tools/equiv.sh

# SIMULATION
# Poppy compiles and runs a netlist in four states at once; the cell models carry no timing.
SIMULATE = poppy sim -nospecify --threads 4 --seed 1

# RTL tests take the kit's cell models as a library, so that the clock gates that the RTL
# instantiates resolve and no cell becomes a top.
SIMULATE_RTL = $(SIMULATE) --timescale 1ns/1ps \
  -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Netlist tests take the cells that Liberty describes from the written models, and the clock
# gates, which Liberty gives no function, from the kit's own models as a library.
SIMULATE_NETLIST = $(SIMULATE) -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Every flop and memory of the design starts at a value drawn from seed $(1). The simulator runs
# the design in two states for this, and notes that the mode is a trial.
RANDOM_START = --two-state=random:$(1) --two-state-module rainwater_pb

# CONGESTION
# laypnr closes each global route with GRT-9010: the gcell edges over the derated capacity, their
# overflow in tracks and, where any, the edges with more wires than free tracks.
# The router's message for a pin with no access point.
NO_PIN_ACCESS = DRT-0073

ROUTER_TOTAL_PATTERN = GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks(?:, and ([0-9]+) have more wires than free tracks)?
