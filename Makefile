PROJECT := $(abspath .)
BUILD := $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
WQ_DEPTH ?= 5
THREADS ?= 8

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
SYNTH_DIR := $(BUILD)/synth/wq$(WQ_DEPTH)
NETLIST := $(SYNTH_DIR)/rainwater_pb.v
FLOW_DIR := $(BUILD)/flow/wq$(WQ_DEPTH)
RESULTS := $(FLOW_DIR)/results/asap7/rainwater_pb/base
REPORTS := $(FLOW_DIR)/reports/asap7/rainwater_pb/base

include tools/tools.mk

.PHONY: synth constraints floorplan place cts grt route gds equiv check-floorplan early function picture ci

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL) constraints/rainwater_pb_func.sdc tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)

# CONSTRAINTS
# Both modes are read against the synthesized netlist. A query that matches nothing or an
# unconstrained endpoint stops the flow here.
SDC := constraints/rainwater_pb_func.sdc constraints/rainwater_pb_shift.sdc
CONSTRAINTS_STAMP := $(SYNTH_DIR)/constraints.stamp

constraints: $(CONSTRAINTS_STAMP)

$(CONSTRAINTS_STAMP): $(NETLIST) $(SDC) flow/check_constraints.tcl
	for sdc in $(SDC); do \
	  NETLIST=$(NETLIST) SDC=$$sdc FLOW_HOME=$(FLOW_HOME) $(LAYOUT_RUN) flow/check_constraints.tcl \
	    > $(SYNTH_DIR)/$$(basename $$sdc .sdc).log 2>&1 || { tail -3 $(SYNTH_DIR)/$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	touch $@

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

# The stock flow does not follow the hook scripts, so a change to any of them starts the
# layout again from the floorplan. The hooks of the clock tree and the finish restart only
# their own stage.
CTS_SOURCES := flow/clock_sinks.tcl flow/clock_tree.tcl
FINISH_SOURCES := flow/final_rc.tcl
FLOW_SOURCES := $(filter-out $(CTS_SOURCES) $(FINISH_SOURCES),$(wildcard flow/*.tcl)) flow/config.mk

$(RESULTS)/flow.stamp: $(FLOW_SOURCES) $(RESULTS)/1_2_yosys.v $(CONSTRAINTS_STAMP)
	rm -f $(RESULTS)/[2-6]_* $(RESULTS)/1_synth.*
	touch $@

floorplan place: $(RESULTS)/flow.stamp
	$(LAYOUT) $@

$(RESULTS)/3_place.odb: $(RESULTS)/flow.stamp
	$(LAYOUT) place

# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the database that the stage before it saved.
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds

cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
gds: $(FINAL_GDS)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_SOURCES)
	$(LAYOUT) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(LAYOUT) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FINAL_DEF): $(RESULTS)/5_route.odb $(FINISH_SOURCES)
	$(LAYOUT) do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(LAYOUT) do-gds

# EQUIVALENCE
# The last netlist of the flow, scan chains and spares included, against the RTL.
PLACED_NETLIST := $(FLOW_DIR)/placed.v

$(PLACED_NETLIST): $(RESULTS)/3_place.odb flow/netlist.tcl
	ODB=$(RESULTS)/3_place.odb NETLIST=$@ $(LAYOUT_RUN) flow/netlist.tcl > $(FLOW_DIR)/netlist.log 2>&1

equiv: $(PLACED_NETLIST)
	$(EQUIVALENCE) $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(BUILD)/equiv/wq$(WQ_DEPTH) $(WQ_DEPTH) $(RTL)

# FLOORPLAN AND SCAN CHECK
PLACED_DEF := $(RESULTS)/3_place.def

check-floorplan: $(RESULTS)/3_place.odb
	DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk FLOW_HOME=$(FLOW_HOME) \
	  openroad -exit scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed" $(FLOW_DIR)/check_floorplan.log; exit $$status

# SIGN-OFF, EARLY AND FUNCTIONAL
early: $(RESULTS)/3_place.odb
	signoff run signoff/rainwater_pb.toml -j $(THREADS) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

function:
	signoff run signoff/rainwater_pb.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# PICTURE
picture: $(RESULTS)/3_place.odb
	mkdir -p $(BUILD)/pictures
	DEF=$(PLACED_DEF) PNG=$(BUILD)/pictures/placed_full.png FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl > $(BUILD)/pictures/picture.log 2>&1
	pngquant --force --output $(BUILD)/pictures/placed.png 16 $(BUILD)/pictures/placed_full.png

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run
