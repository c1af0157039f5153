PROJECT := $(abspath .)
BUILD := $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
WQ_DEPTH ?= 4
THREADS ?= 8

RTL := $(sort $(wildcard rtl/*.sv))
SYNTH_DIR := $(BUILD)/synth/wq$(WQ_DEPTH)
NETLIST := $(SYNTH_DIR)/rainwater_pb.v
FLOW_DIR := $(BUILD)/flow/wq$(WQ_DEPTH)
RESULTS := $(FLOW_DIR)/results/asap7/rainwater_pb/base
REPORTS := $(FLOW_DIR)/reports/asap7/rainwater_pb/base

include tools/tools.mk

.PHONY: synth floorplan place

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL) constraints/rainwater_pb_func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)

# LAYOUT
# The stock flow starts from the synthesized netlist, which is handed over as its own
# synthesis result; -o keeps it from running synthesis again.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
LAYOUT := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/flow/config.mk \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_DIR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' $(LAYOUT_TOOL) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(RESULTS)/1_2_yosys.v: $(NETLIST) constraints/rainwater_pb_func.sdc
	mkdir -p $(RESULTS)
	cp constraints/rainwater_pb_func.sdc $(RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $@

floorplan place: $(RESULTS)/1_2_yosys.v
	$(LAYOUT) $@
