PROJECT := $(abspath .)
BUILD := $(PROJECT)/build
FLOW_HOME ?= /opt/orfs/flow
WQ_DEPTH ?= 5
THREADS ?= 8

# LEVELS
# GRADE names a level built beside A0 from the same RTL, with its own layout settings, build
# folders and views. Empty is A0 at 943 ps. g12 is the speed grade at 833 ps, with its own clock,
# constraints and synthesis, in A0's outline and pins (flow/g12.mk). n80 is the narrow
# derivative, A0's synthesized netlist and constraints in a narrower site (flow/n80.mk). m64 is
# the memory derivative: A0's function in A0's outline and pins with two 256x64 macros in place
# of each 256x128, with its own SRAM wrapper, file list, constraints and synthesis
# (flow/m64.mk). Each level's layout settings add to A0's, and its sign-off configuration and
# views are named after it. revb is revision B, A1's function built as an all-layer ECO on the
# routed A0 database (eco/revb.mk): it has A0's settings and constraints, the patched RTL's
# design file and netlist, and its layout in a variant of A0's work folder.
GRADE ?=
CLOCK_LEVEL := $(filter g12,$(GRADE))
MEMORY_LEVEL := $(filter m64,$(GRADE))
ECO_LEVEL := $(filter revb,$(GRADE))
SYNTH_LEVEL := $(CLOCK_LEVEL)$(MEMORY_LEVEL)
LEVEL := rainwater_pb$(if $(GRADE),_$(GRADE))
LEVEL_DIR := $(if $(GRADE),$(GRADE),wq$(WQ_DEPTH))
DESIGN_JSON := $(if $(MEMORY_LEVEL)$(ECO_LEVEL),designs/$(LEVEL).json,design.json)
FUNC_SDC := constraints/rainwater_pb$(if $(SYNTH_LEVEL),_$(SYNTH_LEVEL))_func.sdc
SHIFT_SDC := constraints/rainwater_pb$(if $(MEMORY_LEVEL),_$(MEMORY_LEVEL))_shift.sdc
MODE_SDC_func := $(FUNC_SDC)
MODE_SDC_shift := $(SHIFT_SDC)
FLOW_CONFIGS := flow/config.mk $(if $(GRADE),$(if $(ECO_LEVEL),,flow/$(GRADE).mk))
FLOW_CONFIG_FILE := $(lastword $(FLOW_CONFIGS))
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_DIR := $(BUILD)/signoff/$(if $(GRADE),$(GRADE),full)

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SYNTH_DIR := $(if $(ECO_LEVEL),$(BUILD)/a1/synth,$(BUILD)/synth/$(if $(SYNTH_LEVEL),$(SYNTH_LEVEL),wq$(WQ_DEPTH)))

# The level's SRAM macro and its simulation model. Every script that reads the macro's LEF or
# Liberty takes its name from the environment.
export SRAM_MACRO := $(shell sed -n 's/^export SRAM_MACRO = //p' $(FLOW_CONFIGS) | tail -1)
export MACRO_STACK := $(or $(shell sed -n 's/^export MACRO_STACK = //p' $(FLOW_CONFIGS) | tail -1),1)
STACK_GAP := $(shell sed -n 's/^export STACK_GAP = //p' $(FLOW_CONFIGS) | tail -1)
# Every this many M7 tracks, one is kept for the chip's through-routes (flow/through_tracks.tcl);
# the ECO routes hold the same tracks (eco/reserved_tracks.tcl).
export RESERVED_TRACK_STEP := $(shell sed -n 's/^export RESERVED_TRACK_STEP = //p' $(FLOW_CONFIGS) | tail -1)
SRAM_MODEL := tb/models/$(SRAM_MACRO).sv
NETLIST := $(SYNTH_DIR)/rainwater_pb.v
FLOW_DIR := $(BUILD)/flow/$(LEVEL_DIR)
RESULTS := $(if $(ECO_LEVEL),$(BUILD)/flow/wq$(WQ_DEPTH)/results/asap7/rainwater_pb/revb,$(FLOW_DIR)/results/asap7/rainwater_pb/base)
REPORTS := $(if $(ECO_LEVEL),$(BUILD)/flow/wq$(WQ_DEPTH)/reports/asap7/rainwater_pb/revb,$(FLOW_DIR)/reports/asap7/rainwater_pb/base)

include tools/tools.mk

# CONTENT STAMPS
# A stage is redone when the content of a source changes, not its date, since a new checkout
# dates every file anew. Each source stands in the rules as its stamp, a file holding its
# checksum that is written again only when the checksum changes. Each make writes its own
# temporary file, so that makes side by side can share the stamps.
STAMPS := $(BUILD)/content
content = $(patsubst %,$(STAMPS)/%.sha256,$(1))

$(STAMPS)/%.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum < $* > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "changed: $*"; fi

.PHONY: FORCE
FORCE:

# HAND-OFF VIEW FILES
# Defined here, ahead of the sign-off rules whose prerequisites they are.
VIEWS := $(BUILD)/views
VIEW_FILES := $(addprefix $(VIEWS)/$(LEVEL), .gds .lef _ss.lib _tt.lib _ff.lib .v .spef _func.sdc _shift.sdc _spares.csv _chains.csv \
  $(if $(ECO_LEVEL),_layers.txt))
COMMITTED_VIEWS := $(addprefix $(VIEWS)/$(LEVEL), .lef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc _spares.csv _chains.csv \
  $(if $(ECO_LEVEL),_layers.txt))
REBUILT_VIEWS := $(addprefix $(VIEWS)/$(LEVEL), .lef _ss.lib _tt.lib _ff.lib _chains.csv $(if $(ECO_LEVEL),_layers.txt))

.PHONY: synth constraints floorplan place cts grt route gds equiv check-floorplan check-floorplan-faults unit-area early function picture ci signoff-a0 \
  signoff signoff-level signoff-g12 signoff-n80 signoff-m64 signoff-revb check-final check-cells check-timing scan xprop views copy-views check-views check-views-faults pin-table routed-picture \
  full-flag sram-gate sram-gate-faults read-set read-set-faults reset-write reset-write-faults power-up check-abstract-access drc-draws a1-drc-draws drc-coverage a1-drc-coverage

# SYNTHESIS
# Revision B's layout, netlist and patched sources are built by the rules of A0 and A1, so its
# make hands them on (see ECO LEVEL below).
synth: $(NETLIST)

ifeq ($(ECO_LEVEL),)
$(NETLIST): $(call content,$(RTL) $(FUNC_SDC) tools/synth.tcl)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE)
endif

# CONSTRAINTS
# Both modes are read against the synthesized netlist. A query that matches nothing or an
# unconstrained endpoint stops the flow here.
SDC := $(FUNC_SDC) $(SHIFT_SDC)
CONSTRAINTS_STAMP := $(SYNTH_DIR)/constraints.stamp

constraints: $(CONSTRAINTS_STAMP)

$(CONSTRAINTS_STAMP): $(NETLIST) $(call content,$(SDC) flow/check_constraints.tcl)
	for sdc in $(SDC); do \
	  NETLIST=$(NETLIST) SDC=$$sdc FLOW_HOME=$(FLOW_HOME) $(LAYOUT_RUN) flow/check_constraints.tcl \
	    > $(SYNTH_DIR)/$$(basename $$sdc .sdc).log 2>&1 || { tail -3 $(SYNTH_DIR)/$$(basename $$sdc .sdc).log; exit 1; }; \
	done
	touch $@

# LAYOUT
# The stock flow starts from the synthesized netlist, which is handed over as its own
# synthesis result; -o keeps it from running synthesis again.
# The platform bars every cell below x1 drive. Of those, the hold delay cells (HB*xp67) stay
# free: one gives about the delay of two BUFx2 in less area.
XP_FAMILIES := A2O1A1I A2O1A1O1I AOI21 AOI211 AOI22 AOI221 AOI222 AOI31 AOI311 AOI32 AOI321 AOI322 \
  AOI33 AOI331 AOI332 AOI333 FILLER HA INV MAJI NAND2 NAND3 NAND4 NAND5 NOR2 NOR3 NOR4 NOR5 O2A1O1I \
  OAI21 OAI211 OAI22 OAI221 OAI222 OAI31 OAI311 OAI32 OAI321 OAI322 OAI33 OAI331 OAI332 OAI333 XNOR2 XOR2
DONT_USE := *x1p*_ASAP7* $(addsuffix xp*_ASAP7*,$(XP_FAMILIES)) SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*
LAYOUT := $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PROJECT)/$(FLOW_CONFIG_FILE) \
  FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(FLOW_DIR) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(DONT_USE)' $(LAYOUT_TOOL) \
  -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

ifeq ($(ECO_LEVEL),)
$(RESULTS)/1_2_yosys.v: $(NETLIST) $(call content,$(FUNC_SDC))
	mkdir -p $(RESULTS)
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	cp $(NETLIST) $@
endif

# The stock flow does not follow the hook scripts, so a change to any of them starts the
# layout again from the floorplan. The hooks of the clock tree, the global route and the
# finish restart only their own stage. The grade and the derivatives alone run the global
# route's hooks and the input hold ECO in their finish.
CTS_SOURCES := flow/clock_sinks.tcl flow/clock_tree.tcl flow/scan_order.tcl
GRT_SOURCES := flow/port_arcs.tcl flow/route_slew.tcl
FINISH_SOURCES := flow/final_rc.tcl flow/clock_vt.tcl
HOLD_SOURCES := flow/port_hold.tcl
VIEW_SOURCES := flow/abstract.tcl flow/timing_model.tcl flow/constraints_view.tcl
FLOW_SOURCES := $(filter-out $(CTS_SOURCES) $(GRT_SOURCES) $(FINISH_SOURCES) $(HOLD_SOURCES) $(VIEW_SOURCES),$(wildcard flow/*.tcl)) $(FLOW_CONFIGS) $(if $(GRADE),views/rainwater_pb.lef)

ifeq ($(ECO_LEVEL),)
$(RESULTS)/flow.stamp: $(call content,$(FLOW_SOURCES)) $(RESULTS)/1_2_yosys.v $(CONSTRAINTS_STAMP)
	rm -f $(RESULTS)/[2-6]_* $(RESULTS)/1_synth.*
	touch $@

floorplan place: $(RESULTS)/flow.stamp
	$(LAYOUT) $@

$(RESULTS)/3_place.odb: $(RESULTS)/flow.stamp
	$(LAYOUT) place
endif

# CLOCK TREE, ROUTING AND FINISH
# Each stage starts from the database that the stage before it saved.
FINAL_DEF := $(RESULTS)/6_final.def
FINAL_GDS := $(RESULTS)/6_final.gds

ifeq ($(ECO_LEVEL),)
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
gds: $(FINAL_GDS)

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(call content,$(CTS_SOURCES))
	$(LAYOUT) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(if $(GRADE),$(call content,$(GRT_SOURCES)))
	$(LAYOUT) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(FINAL_DEF): $(RESULTS)/5_route.odb $(call content,$(FINISH_SOURCES)) $(if $(filter g12 n80 m64,$(GRADE)),$(call content,$(HOLD_SOURCES)))
	$(LAYOUT) do-finish

$(FINAL_GDS): $(FINAL_DEF)
	$(LAYOUT) do-gds
else

# ECO LEVEL
# The stages that A0's make runs, handed on whenever asked for, so that it judges their inputs:
# the level's own final DEF and GDS, and A0's, which the layer comparison reads.
A0_RESULTS := $(BUILD)/flow/wq$(WQ_DEPTH)/results/asap7/rainwater_pb/base
$(FINAL_DEF) $(FINAL_GDS) $(A0_RESULTS)/6_final.def $(A0_RESULTS)/6_final.gds: FORCE
	$(MAKE) GRADE= $@

$(RTL): $(BUILD)/a1/src/patched.stamp ;

# The own checks write their logs into the level's folder, which no layout stage makes here.
$(shell mkdir -p $(FLOW_DIR))
endif

FINAL_NETLIST := $(RESULTS)/6_final.v
FINAL_SPEF := $(RESULTS)/6_final.spef

$(FINAL_NETLIST) $(FINAL_SPEF): $(FINAL_DEF)

# EQUIVALENCE
# The last netlist of the flow, scan chains and spares included, against the RTL.
PLACED_NETLIST := $(FLOW_DIR)/placed.v

$(PLACED_NETLIST): $(RESULTS)/3_place.odb $(call content,flow/netlist.tcl)
	ODB=$(RESULTS)/3_place.odb NETLIST=$@ $(LAYOUT_RUN) flow/netlist.tcl > $(FLOW_DIR)/netlist.log 2>&1

equiv: $(PLACED_NETLIST)
	$(EQUIVALENCE) $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(BUILD)/equiv/$(LEVEL_DIR) $(WQ_DEPTH) $(RTL)

# FLOORPLAN AND SCAN CHECK
PLACED_DEF := $(RESULTS)/3_place.def

check-floorplan: $(RESULTS)/3_place.odb
	DEF=$(PLACED_DEF) FLOW_CONFIG="$(FLOW_CONFIGS)" FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed" $(FLOW_DIR)/check_floorplan.log; exit $$status

# A copy of the placed layout with one stack's upper macro abutted on its lower one, which the
# floorplan check must fail. A sed that changes nothing stops the target.
STACK_FAULT := $(FLOW_DIR)/faults/abutted_stack.def

check-floorplan-faults: $(RESULTS)/3_place.odb
	mkdir -p $(dir $(STACK_FAULT))
	python3 -c "import re, sys; text = open('$(PLACED_DEF)').read(); \
	  match = re.search(r'(u_sram0\.u_macro_high \S+ \+ FIXED \( \d+ )(\d+)', text); \
	  match or sys.exit('no upper macro to move'); \
	  open('$(STACK_FAULT)', 'w').write(text[:match.start(2)] + str(int(match.group(2)) - round(1000 * $(STACK_GAP))) + text[match.end(2):])"
	DEF=$(STACK_FAULT) FLOW_CONFIG="$(FLOW_CONFIGS)" FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(FLOW_DIR)/faults/abutted_stack.log 2>&1; \
	  status=$$?; grep -E "^FAIL" $(FLOW_DIR)/faults/abutted_stack.log; \
	  if [ $$status -eq 0 ]; then echo "abutted stack: not caught"; exit 1; fi

# UNIT AREA BY REGION
# Each unit's placed cell area in each floorplan region, and each region's density.
unit-area: $(RESULTS)/3_place.odb
	python3 scripts/unit_area.py $(PLACED_DEF) $(FLOW_HOME)/platforms/asap7 \
	  $$(sed -n 's/^export DIE_WIDTH = //p' $(FLOW_CONFIGS) | tail -1) > $(FLOW_DIR)/unit_area.txt; \
	  status=$$?; cat $(FLOW_DIR)/unit_area.txt; exit $$status

# Each unit's synthesized cells, area, registers, clock gates and macros, by the same attribution.
.PHONY: unit-cells
unit-cells: $(NETLIST)
	python3 scripts/unit_cells.py $(NETLIST) $(FLOW_HOME)/platforms/asap7 > $(SYNTH_DIR)/unit_cells.txt; \
	  status=$$?; cat $(SYNTH_DIR)/unit_cells.txt; exit $$status

# SIGN-OFF, EARLY AND FUNCTIONAL
early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_DEF) --out $(SIGNOFF_DIR)_early

function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)_function

# PICTURE
# The open tool draws it: the layout tool takes the picture command but writes no file.
picture: $(RESULTS)/3_place.odb
	mkdir -p $(BUILD)/pictures
	DEF=$(PLACED_DEF) PNG=$(BUILD)/pictures/placed_full.png FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl > $(BUILD)/pictures/picture.log 2>&1
	pngquant --force --output $(BUILD)/pictures/placed.png 16 $(BUILD)/pictures/placed_full.png

# SIGN-OFF
# The sign-off command judges the final layout in both modes at every corner; the project's own
# checks cover the targets that it does not measure. Every check runs, and any failure fails.
# Note that make -n runs these recipes too, sign-off runs included, because they call make.
OWN_CHECKS := check-floorplan check-final check-cells check-timing scan xprop check-views full-flag sram-gate read-set check-chains \
  reset-write power-up reset-crossings check-abstract-access

# Revision B has A0's floorplan, which A0's own checks judge. It adds the WAIT_SEEN test on its
# netlist, A0's spare map and the layer comparison with A0 (eco/revb.mk).
ifneq ($(ECO_LEVEL),)
OWN_CHECKS := $(filter-out check-floorplan,$(OWN_CHECKS)) wait-seen revb-spares revb-compare
endif

# A0 first, then the A1 respin built on it, the speed grade and the two derivatives; each runs
# whatever the others' verdicts. The views come first, because the sign-off run compares the
# committed ones with them, and so do the sources and synthesized netlist that it reads, which
# revision B takes from A1's patched RTL. SIGNOFF_FLAGS passes --release or --record to every
# sign-off run.
signoff:
	$(MAKE) -k signoff-a0 a1-signoff signoff-g12 signoff-n80 signoff-m64 signoff-revb

signoff-a0: signoff-level

signoff-g12 signoff-n80 signoff-m64 signoff-revb:
	$(MAKE) GRADE=$(subst signoff-,,$@) signoff-level

signoff-level: $(FINAL_GDS) $(FINAL_NETLIST) $(VIEW_FILES) $(RTL) $(NETLIST)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR) || status=1; \
	$(MAKE) -k $(OWN_CHECKS) || status=1; \
	exit $$status

# OWN CHECKS OF THE FINAL LAYOUT
# Pin edges, reserved M7 tracks, layers, chains and spares on the final design; the SLVT share;
# clock skew, insertion delay and the tracker flag paths with the extracted wires.
# The layout tool runs them. On the clock pins and register paths that the timing check measures
# its timer agrees with the open one (tools/README.rst).
# They judge the level's final layout and write into its folder, unless CHECK_DEF, CHECK_SPEF and
# CHECK_DIR name another layout with the level's settings and constraints, as A1's sign-off does
# for its respin of A0 (eco/eco.mk).
CHECK_DEF ?= $(FINAL_DEF)
CHECK_SPEF ?= $(FINAL_SPEF)
CHECK_DIR ?= $(FLOW_DIR)

check-final: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	FINAL=1 DEF=$(CHECK_DEF) FLOW_CONFIG="$(FLOW_CONFIGS)" FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_RUN) scripts/check_floorplan.tcl > $(CHECK_DIR)/check_final.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|NOTE)|passed" $(CHECK_DIR)/check_final.log; exit $$status

check-cells: $(CHECK_DEF)
	mkdir -p $(CHECK_DIR)
	DEF=$(CHECK_DEF) FLOW_HOME=$(FLOW_HOME) $(LAYOUT_RUN) scripts/check_cells.tcl > $(CHECK_DIR)/check_cells.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|INFO)|passed" $(CHECK_DIR)/check_cells.log; exit $$status

check-timing: $(CHECK_DEF) $(CHECK_SPEF)
	mkdir -p $(CHECK_DIR)
	status=0; \
	for corner in slow fast; do \
	  CORNER=$$corner FLOW_CONFIG="$(FLOW_CONFIGS)" DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_RUN) scripts/check_timing.tcl > $(CHECK_DIR)/check_timing_$$corner.log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL|INFO)|passed" $(CHECK_DIR)/check_timing_$$corner.log | grep -v " macro "; \
	done; \
	exit $$status

# NETLIST TESTS
# The final netlist runs with cell models written from Liberty and the SRAM's own model. The
# scan test flushes every chain, and the reset test looks for unknown control outputs.
SIM_DIR := $(BUILD)/sim$(if $(GRADE),/$(GRADE))
CELL_MODELS := $(BUILD)/sim/cells.v
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIBS := $(foreach vt,RVT LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
NETLIST_SIM = $(CELL_MODELS) $(GATE_MODELS) $(SRAM_MODEL) $(FINAL_NETLIST)

$(CELL_MODELS):
	mkdir -p $(dir $@)
	yosys -q -p "$(foreach lib,$(CELL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# The kit models its clock gates in RVT alone, and Liberty gives them no function, so the LVT and
# SLVT gates that a level's clock Vt ECO uses are run-time copies of the RVT models, renamed.
GATE_MODELS := $(BUILD)/sim/clock_gates_vt.v
KIT_SEQ_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

$(GATE_MODELS): $(KIT_SEQ_MODELS)
	mkdir -p $(dir $@)
	for vt in L SL; do \
	  awk '/^module ICG.*_ASAP7_75t_R /,/^endmodule/' $< | sed "s/_ASAP7_75t_R /_ASAP7_75t_$$vt /"; \
	done > $@
	grep -q "^module ICGx5_ASAP7_75t_SL " $@

scan: $(FINAL_NETLIST) $(CELL_MODELS) $(GATE_MODELS) tests/scan/scan_shift_tb.sv
	mkdir -p $(SIM_DIR)
	$(SIMULATE_NETLIST) $(NETLIST_SIM) tests/scan/scan_shift_tb.sv --top scan_shift_tb > $(SIM_DIR)/scan.log 2>&1; \
	  status=$$?; grep -E "^chain|^SCAN" $(SIM_DIR)/scan.log; \
	  [ $$status -eq 0 ] && grep -q "^SCAN PASS" $(SIM_DIR)/scan.log

xprop: $(FINAL_NETLIST) $(CELL_MODELS) $(GATE_MODELS) tests/xprop/reset_xprop_tb.sv
	mkdir -p $(SIM_DIR)
	$(SIMULATE_NETLIST) $(NETLIST_SIM) tests/xprop/reset_xprop_tb.sv --top reset_xprop_tb > $(SIM_DIR)/xprop.log 2>&1; \
	  status=$$?; grep -E "^cycle|^XPROP" $(SIM_DIR)/xprop.log; \
	  [ $$status -eq 0 ] && grep -q "^XPROP PASS" $(SIM_DIR)/xprop.log

# WAIT_SEEN TEST
# A read waits for one cycle in which no status flag, no clear pulse and no clock gate of the
# register block but the WAITS counter's is active. STATUS bit 2 must then read 1 through the
# ring and stay set, read 0 after a clear from the ring, and read 1 after a set and a clear in
# the same cycle. The gates and flags are found in each netlist by instance name, and the
# bench includes the probes written from them. Only levels with A1's function pass it.
WAIT_SEEN_SOURCES := tests/wait_seen/wait_seen_tb.sv tests/wait_seen/netlist.py
wait_seen_run = python3 tests/wait_seen/netlist.py probes $(1) $(2)/wait_seen_probes.svh > $(2)/wait_seen.log 2>&1 && \
  $(SIMULATE_NETLIST) +incdir+$(2) $(CELL_MODELS) $(GATE_MODELS) $(SRAM_MODEL) $(1) tests/wait_seen/wait_seen_tb.sv \
  --top wait_seen_tb >> $(2)/wait_seen.log 2>&1

.PHONY: wait-seen wait-seen-faults

wait-seen: $(FINAL_NETLIST) $(CELL_MODELS) $(GATE_MODELS) $(WAIT_SEEN_SOURCES)
	mkdir -p $(SIM_DIR)
	$(call wait_seen_run,$(FINAL_NETLIST),$(SIM_DIR)); \
	  status=$$?; grep -E "^FAIL|^gate|^wait|^STATUS|^COUNT|^clear|^set|^MISMATCH|^WAIT SEEN" $(SIM_DIR)/wait_seen.log; \
	  [ $$status -eq 0 ] && grep -q "^WAIT SEEN PASS" $(SIM_DIR)/wait_seen.log

# Bad inputs, each of which the test must fail with a mismatch: A0's final netlist, where STATUS
# bit 2 reads 0, and copies of FINAL_NETLIST with the WAIT_SEEN flop's clock pin moved below the
# snapshot's gate or below the WAITS counter's gate. A copy whose clock pin did not move stops
# the target.
WAIT_SEEN_FAULTS = $(SIM_DIR)/wait_seen_faults
WAIT_SEEN_BAD = $(BUILD)/flow/wq$(WQ_DEPTH)/results/asap7/rainwater_pb/base/6_final.v

wait-seen-faults: $(CELL_MODELS) $(GATE_MODELS) $(WAIT_SEEN_SOURCES)
	status=0; \
	for fault in no_wait_seen snapshot_clock wait_clock; do \
	  copy=$(WAIT_SEEN_FAULTS)/$$fault; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  netlist=$$copy/6_final.v; \
	  case $$fault in \
	    no_wait_seen) netlist=$(WAIT_SEEN_BAD) ;; \
	    snapshot_clock) neighbour='^u_csr_cdc\.snapshot_wait_seen\b' ;; \
	    wait_clock) neighbour='^u_csr_cdc\.waits\[0\]' ;; \
	  esac; \
	  if [ $$netlist = $$copy/6_final.v ] && \
	      ! python3 tests/wait_seen/netlist.py move-clock $(FINAL_NETLIST) $$netlist "$$neighbour" > $$copy/plant.log 2>&1; then \
	    echo "$$fault: not planted: $$(tail -1 $$copy/plant.log)"; status=1; continue; \
	  fi; \
	  if $(call wait_seen_run,$$netlist,$$copy) && grep -q "^WAIT SEEN PASS" $$copy/wait_seen.log; then \
	    echo "$$fault: not caught"; status=1; \
	  elif grep -q "^MISMATCH" $$copy/wait_seen.log; then \
	    echo "$$fault: caught ($$(grep -c "^MISMATCH" $$copy/wait_seen.log) mismatches, first: $$(grep -m1 "^MISMATCH" $$copy/wait_seen.log))"; \
	  else \
	    echo "$$fault: failed without a mismatch"; tail -2 $$copy/wait_seen.log; status=1; \
	  fi; \
	done; \
	exit $$status

# FULL-FLAG TEST
# No sequence at the ports fills a write queue, so this RTL test holds banks back from draining
# until the tracker raises their full flags. Ports, bank choice and full flags are checked
# against the model in every cycle, and STATUS while the banks are full. It reaches inside the
# design, which the sign-off bench may not. A1 runs its patched copy (eco/eco.mk).
FULL_FLAG_SOURCE = .
FULL_FLAG_RTL = $(RTL)
FULL_FLAG_LOG = $(SIM_DIR)/full_flag.log

# Revision B runs A1's patched test on its patched RTL.
ifneq ($(ECO_LEVEL),)
FULL_FLAG_SOURCE = $(A1_SOURCE)
endif

full-flag: $(RTL) $(wildcard model/*) tests/full_flag/full_flag_tb.sv

full-flag a1-full-flag:
	mkdir -p $(dir $(FULL_FLAG_LOG))
	$(SIMULATE_RTL) -I$(FULL_FLAG_SOURCE)/model $(FULL_FLAG_RTL) $(SRAM_MODEL) \
	  $(FULL_FLAG_SOURCE)/model/rwpb_model_pkg.sv $(FULL_FLAG_SOURCE)/tests/full_flag/full_flag_tb.sv \
	  --top full_flag_tb > $(FULL_FLAG_LOG) 2>&1; \
	  status=$$?; grep -E "^MISMATCH|^FULL FLAG|with a full bank" $(FULL_FLAG_LOG); \
	  [ $$status -eq 0 ] && grep -q "^FULL FLAG PASS" $(FULL_FLAG_LOG)

# SRAM GATE TEST
# Each macro's clock pin and ce_in are watched inside the design: an edge at exactly the
# clk edges with ce_in high (every edge in shift), none through reset until the first
# operation, and the read data of back-to-back operations at the macro and at rd_data. In the
# memory derivative each wrapper holds two macros, and SRAM_HALVES adds the checks that both
# see the same edges, each through its own gate and with its own bits of the word.
SRAM_GATE_RTL = $(RTL)
SRAM_GATE_LOG = $(SIM_DIR)/sram_gate.log
SRAM_GATE_DEFINES := $(if $(MEMORY_LEVEL),+define+SRAM_HALVES)

sram-gate: $(RTL) $(SRAM_MODEL) tests/sram_gate/sram_gate_tb.sv
	mkdir -p $(dir $(SRAM_GATE_LOG))
	$(SIMULATE_RTL) $(SRAM_GATE_DEFINES) $(SRAM_GATE_RTL) $(SRAM_MODEL) tests/sram_gate/sram_gate_tb.sv \
	  --top sram_gate_tb > $(SRAM_GATE_LOG) 2>&1; \
	  status=$$?; grep -E "^MISMATCH|^gates|^reset|^back to back|^data|^halves|^SRAM GATE" $(SRAM_GATE_LOG); \
	  [ $$status -eq 0 ] && grep -q "^SRAM GATE PASS" $(SRAM_GATE_LOG)

# Copies of the RTL with one fault each, every one of which the test must fail: the gate's
# enable tied high, the enable taken from the bank choice ahead of the command flop, the
# macro on clk without its gate, and test_enable tied low. The memory derivative's faults
# touch one macro or one gate of each wrapper, except the bank choice, which takes both
# gates. They also swap the two macros' clocks or bits, hang the upper macro on the lower
# gate, and swap the halves of the written or of the read word alone. A sed that changes
# nothing stops the target, so a fault is never reported caught without being planted.
SRAM_GATE_FAULTS := $(SIM_DIR)/sram_gate_faults
SRAM_WRAPPER := $(filter %/rwpb_sram.sv,$(RTL))
CHOICE_LOWER := (read | drain) \& !command_addr[8]
CHOICE_UPPER := (read | drain) \& command_addr[8]
SRAM_GATE_FAULT_NAMES := $(if $(MEMORY_LEVEL), \
  low_enable_high choice_enable high_ungated high_test_enable_low clocks_swapped shared_gate bits_swapped \
  write_bits_swapped read_bits_swapped, \
  enable_high choice_enable ungated test_enable_low)

sram-gate-faults: $(RTL) $(SRAM_MODEL) tests/sram_gate/sram_gate_tb.sv
	status=0; \
	for fault in $(SRAM_GATE_FAULT_NAMES); do \
	  copy=$(SRAM_GATE_FAULTS)/$$fault; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -r rtl $$copy/; \
	  case $$fault in \
	    enable_high) sed -i 's/\.enable      (ce)/.enable      (1'"'"'b1)/' $$copy/rtl/rwpb_sram.sv ;; \
	    choice_enable) \
	      sed -i -e 's/\.enable      (ce)/.enable      (choice)/' \
	        -e 's/^\(  input  logic         test_enable,.*\)/\1\n  input  logic         choice,/' $$copy/$(SRAM_WRAPPER); \
	      sed -i -e '/u_sram0 (/,/);/s/^\(    \.test_enable (test_enable),\)/\1\n    .choice      ($(CHOICE_LOWER)),/' \
	        -e '/u_sram1 (/,/);/s/^\(    \.test_enable (test_enable),\)/\1\n    .choice      ($(CHOICE_UPPER)),/' \
	        $$copy/rtl/rwpb_bank.sv ;; \
	    ungated) sed -i 's/\.clk     (macro_clk)/.clk     (clk)/' $$copy/rtl/rwpb_sram.sv ;; \
	    test_enable_low) sed -i 's/\.test_enable (test_enable),/.test_enable (1'"'"'b0),/' $$copy/rtl/rwpb_sram.sv ;; \
	    low_enable_high) sed -i '/u_gate_low (/,/);/s/\.enable      (ce)/.enable      (1'"'"'b1)/' $$copy/$(SRAM_WRAPPER) ;; \
	    high_ungated) sed -i '/u_macro_high (/,/);/s/\.clk     (clk_high)/.clk     (clk)/' $$copy/$(SRAM_WRAPPER) ;; \
	    high_test_enable_low) \
	      sed -i '/u_gate_high (/,/);/s/\.test_enable (test_enable),/.test_enable (1'"'"'b0),/' $$copy/$(SRAM_WRAPPER) ;; \
	    clocks_swapped) \
	      sed -i '/\.clk     (clk_/{s/(clk_low)/(clk_swap)/;s/(clk_high)/(clk_low)/;s/(clk_swap)/(clk_high)/}' \
	        $$copy/$(SRAM_WRAPPER) ;; \
	    shared_gate) sed -i '/u_macro_high (/,/);/s/\.clk     (clk_high)/.clk     (clk_low)/' $$copy/$(SRAM_WRAPPER) ;; \
	    bits_swapped) \
	      sed -i -e '/u_macro_low (/,/);/s/\[63:0\]/[127:64]/' -e '/u_macro_high (/,/);/s/\[127:64\]/[63:0]/' \
	        $$copy/$(SRAM_WRAPPER) ;; \
	    write_bits_swapped) \
	      sed -i -e '/u_macro_low (/,/);/s/wdata\[63:0\]/wdata[127:64]/' -e '/u_macro_high (/,/);/s/wdata\[127:64\]/wdata[63:0]/' \
	        $$copy/$(SRAM_WRAPPER) ;; \
	    read_bits_swapped) \
	      sed -i -e '/u_macro_low (/,/);/s/rdata\[63:0\]/rdata[127:64]/' -e '/u_macro_high (/,/);/s/rdata\[127:64\]/rdata[63:0]/' \
	        $$copy/$(SRAM_WRAPPER) ;; \
	  esac; \
	  if diff -rq rtl $$copy/rtl > /dev/null; then echo "$$fault: not planted"; status=1; continue; fi; \
	  diff -r rtl $$copy/rtl > $$copy/fault.diff; \
	  if $(MAKE) --no-print-directory sram-gate SRAM_GATE_RTL="$(addprefix $$copy/,$(RTL))" \
	      SRAM_GATE_LOG=$$copy/sram_gate.log > $$copy/make.log 2>&1; then \
	    echo "$$fault: not caught"; status=1; \
	  else \
	    echo "$$fault: caught ($$(grep -c "^MISMATCH" $$copy/sram_gate.log) mismatches, first: $$(grep -m1 "^MISMATCH" $$copy/sram_gate.log))"; \
	  fi; \
	done; \
	exit $$status

# RESET WRITE TEST
# A ring write to CONTROL that the slice takes and answers while rst_n is low must take effect
# when rst_n rises, across resets of 30 and 100 ring cycles and of the 3-cycle minimum, and a
# write whose response left 40 or more ring cycles before rst_n falls must be undone by it.
RESET_WRITE_RTL = $(RTL)
RESET_WRITE_LOG = $(SIM_DIR)/reset_write.log

reset-write: $(RTL) $(SRAM_MODEL) tests/reset_write/reset_write_tb.sv
	mkdir -p $(dir $(RESET_WRITE_LOG))
	$(SIMULATE_RTL) $(RESET_WRITE_RTL) $(SRAM_MODEL) tests/reset_write/reset_write_tb.sv --top reset_write_tb \
	  > $(RESET_WRITE_LOG) 2>&1; \
	  status=$$?; grep -m8 "^MISMATCH" $(RESET_WRITE_LOG); grep -E "skipped,|cases,|^RESET WRITE" $(RESET_WRITE_LOG); \
	  [ $$status -eq 0 ] && grep -q "^RESET WRITE PASS" $(RESET_WRITE_LOG)

# A copy of the RTL whose ring copy of the snapshot loads in every ring cycle, as if the ring
# side's clean reset were stuck asserted, which the test must fail. A sed that changes nothing
# stops the target.
RESET_WRITE_FAULT := $(SIM_DIR)/reset_write_faults/copy_always

reset-write-faults: $(RTL) $(SRAM_MODEL) tests/reset_write/reset_write_tb.sv
	rm -rf $(RESET_WRITE_FAULT); mkdir -p $(RESET_WRITE_FAULT)/$(RTL_DIR)
	cp -r $(RTL_DIR)/. $(RESET_WRITE_FAULT)/$(RTL_DIR)/
	sed -i 's/\.ring_rst_n_edge (ring_rst_n_edge)/.ring_rst_n_edge (1'"'"'b0)/' $(RESET_WRITE_FAULT)/$(filter %/rainwater_pb.sv,$(RTL))
	if diff -rq $(RTL_DIR) $(RESET_WRITE_FAULT)/$(RTL_DIR) > /dev/null; then echo "copy_always: not planted"; exit 1; fi
	if $(MAKE) --no-print-directory reset-write RESET_WRITE_RTL="$(addprefix $(RESET_WRITE_FAULT)/,$(RTL))" \
	    RESET_WRITE_LOG=$(RESET_WRITE_FAULT)/reset_write.log > $(RESET_WRITE_FAULT)/make.log 2>&1; then \
	  echo "copy_always: not caught"; exit 1; \
	elif grep -q "copy of the snapshot changed" $(RESET_WRITE_FAULT)/reset_write.log; then \
	  echo "copy_always: caught ($$(grep -m1 "^MISMATCH" $(RESET_WRITE_FAULT)/reset_write.log))"; \
	else \
	  echo "copy_always: failed without the copy check"; tail -2 $(RESET_WRITE_FAULT)/make.log; exit 1; \
	fi

# POWER-UP TEST
# Each seed starts every flop and memory of the slice at a random value, in four slices side by
# side: both resets short, rst_n long, ring_rst_n long, and resets in close succession after
# CONTROL writes. Every register read from the first ring cycle with ring_ready high must
# return its reset value.
POWER_UP_RTL = $(RTL)
POWER_UP_SEEDS := 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16
POWER_UP_DIR = $(SIM_DIR)/power_up

power-up: $(RTL) $(SRAM_MODEL) tests/power_up/power_up_tb.sv
	mkdir -p $(POWER_UP_DIR)
	status=0; \
	for seed in $(POWER_UP_SEEDS); do \
	  log=$(POWER_UP_DIR)/seed$$seed.log; \
	  $(SIMULATE_RTL) $(call RANDOM_START,$$seed) $(POWER_UP_RTL) $(SRAM_MODEL) tests/power_up/power_up_tb.sv \
	    --top power_up_tb +seed=$$seed > $$log 2>&1 || status=1; \
	  grep -m4 "^MISMATCH" $$log; grep "^case.*: FAIL$$" $$log | cut -d: -f1; grep "^POWER UP" $$log | sed "s/^/seed $$seed: /"; \
	  grep -q "^POWER UP PASS" $$log || status=1; \
	done; \
	exit $$status

# RESET CROSSINGS
# A structural check of the elaborated RTL. Every register without a reset of its own that an
# asynchronously asserted reset reaches at its enable, its data or its clock gate must be
# cleared or reloaded in reset, or be waived with the valid flop that qualifies it.
.PHONY: reset-crossings reset-crossings-faults

RESET_CROSSINGS_RTL = $(RTL)
RESET_CROSSINGS_DIR = $(SIM_DIR)/reset_crossings
RESET_CROSSINGS_LOG = $(RESET_CROSSINGS_DIR)/reset_crossings.log

reset-crossings: $(RTL) scripts/reset_crossings.py $(wildcard scripts/reset_crossings_waivers.txt)
	mkdir -p $(RESET_CROSSINGS_DIR)
	python3 scripts/reset_crossings.py --build $(RESET_CROSSINGS_DIR) -G WQ_DEPTH=$(WQ_DEPTH) \
	  $(RESET_CROSSINGS_RTL) > $(RESET_CROSSINGS_LOG) 2>&1; \
	  status=$$?; cat $(RESET_CROSSINGS_LOG); \
	  [ $$status -eq 0 ] && grep -q "^RESET CROSSINGS PASS" $(RESET_CROSSINGS_LOG)

# Copies of the RTL with one fault each, every one of which the check must fail and name the
# register it breaks: a ring reset term in the load enable of the staged THRESHOLD and of the
# staged clear mask, rst_n in the snapshot clock gate's enable, and the ring reset in the data
# of the snapshot copy of THRESHOLD. A sed that changes nothing stops the target.
RESET_CROSSINGS_FAULTS := $(SIM_DIR)/reset_crossings_faults
RESET_CROSSINGS_CSR := $(filter %/rwpb_csr_cdc.sv,$(RTL))

reset-crossings-faults: $(RTL) scripts/reset_crossings.py
	status=0; \
	for fault in staged_enable clear_enable snapshot_gate copy_data; do \
	  copy=$(RESET_CROSSINGS_FAULTS)/$$fault; \
	  rm -rf $$copy; mkdir -p $$copy/$(RTL_DIR); \
	  cp -r $(RTL_DIR)/. $$copy/$(RTL_DIR)/; \
	  case $$fault in \
	    staged_enable) register=staged_threshold; \
	      sed -i 's/^\( *\)\(staged_threshold <= wdata\)/\1if (ring_rst_n) \2/' $$copy/$(RESET_CROSSINGS_CSR) ;; \
	    clear_enable) register=staged_clear; \
	      sed -i 's/^\( *\)\(staged_clear <= wdata\)/\1if (ring_rst_n) \2/' $$copy/$(RESET_CROSSINGS_CSR) ;; \
	    snapshot_gate) register=snapshot_counts; \
	      sed -i '/u_snapshot_gate (/,/);/s/\(\.enable *\)(capture)/\1(capture \& rst_n)/' $$copy/$(RESET_CROSSINGS_CSR) ;; \
	    copy_data) register=copy_threshold; \
	      sed -i 's/\(copy_threshold *<= \)snapshot_threshold;/\1snapshot_threshold \& {8{ring_rst_n}};/' $$copy/$(RESET_CROSSINGS_CSR) ;; \
	  esac; \
	  if diff -rq $(RTL_DIR) $$copy/$(RTL_DIR) > /dev/null; then echo "$$fault: not planted"; status=1; continue; fi; \
	  diff -r $(RTL_DIR) $$copy/$(RTL_DIR) > $$copy/fault.diff; \
	  if $(MAKE) --no-print-directory reset-crossings RESET_CROSSINGS_RTL="$(addprefix $$copy/,$(RTL))" \
	      RESET_CROSSINGS_DIR=$$copy > $$copy/make.log 2>&1; then \
	    echo "$$fault: not caught"; status=1; \
	  elif grep -q "^FAIL  *u_csr_cdc\.$$register " $$copy/reset_crossings.log; then \
	    echo "$$fault: caught (u_csr_cdc.$$register fails; failing registers: $$(grep -c "^FAIL" $$copy/reset_crossings.log))"; \
	  else \
	    echo "$$fault: failed without naming u_csr_cdc.$$register"; tail -2 $$copy/make.log; status=1; \
	  fi; \
	done; \
	exit $$status

# READ SET TEST
# The tracker alone, with its expired flags forced to all 64 patterns while a read waits: the
# read issues exactly when four banks are readable, and never reads an expired bank.
READ_SET_RTL = $(RTL)
READ_SET_LOG = $(SIM_DIR)/read_set.log
READ_SET_DEFINES := $(if $(ECO_LEVEL),+define+LATE_CHANGES)

read-set: $(RTL) tests/read_set/read_set_tb.sv
	mkdir -p $(dir $(READ_SET_LOG))
	$(SIMULATE_RTL) $(READ_SET_DEFINES) $(READ_SET_RTL) tests/read_set/read_set_tb.sv --top read_set_tb > $(READ_SET_LOG) 2>&1; \
	  status=$$?; grep -E "^MISMATCH|^READ SET|cases" $(READ_SET_LOG) | head -5; \
	  [ $$status -eq 0 ] && grep -q "^READ SET PASS" $(READ_SET_LOG)

# Copies of the RTL with the test for three unreadable banks in either half cut to two banks,
# each of which the test must fail. A sed that changes nothing stops the target.
READ_SET_FAULTS := $(SIM_DIR)/read_set_faults
# The folder of the level's RTL: rtl, or the patched copy of the late changes
RTL_DIR := $(patsubst %/,%,$(dir $(firstword $(RTL))))

read-set-faults: $(RTL) tests/read_set/read_set_tb.sv
	status=0; \
	for fault in low_three high_three; do \
	  copy=$(READ_SET_FAULTS)/$$fault; \
	  rm -rf $$copy; mkdir -p $$copy/$(RTL_DIR); \
	  cp -r $(RTL_DIR)/. $$copy/$(RTL_DIR)/; \
	  case $$fault in \
	    low_three) sed -i 's/assign low_three = &unreadable\[2:0\];/assign low_three = unreadable[0] \& unreadable[1] \& 1'"'"'b0;/' $$copy/$(RTL_DIR)/rwpb_tracker.sv ;; \
	    high_three) sed -i 's/assign high_three = &unreadable\[5:3\];/assign high_three = unreadable[3] \& unreadable[4] \& 1'"'"'b0;/' $$copy/$(RTL_DIR)/rwpb_tracker.sv ;; \
	  esac; \
	  if diff -rq $(RTL_DIR) $$copy/$(RTL_DIR) > /dev/null; then echo "$$fault: not planted"; status=1; continue; fi; \
	  if $(MAKE) --no-print-directory read-set READ_SET_RTL="$(addprefix $$copy/,$(RTL))" \
	      READ_SET_LOG=$$copy/read_set.log > $$copy/make.log 2>&1; then \
	    echo "$$fault: not caught"; status=1; \
	  elif grep -q "^MISMATCH" $$copy/read_set.log; then \
	    echo "$$fault: caught ($$(grep -c "^MISMATCH" $$copy/read_set.log) mismatches, first: $$(grep -m1 "^MISMATCH" $$copy/read_set.log))"; \
	  else \
	    echo "$$fault: failed without a mismatch"; tail -2 $$copy/make.log; status=1; \
	  fi; \
	done; \
	exit $$status

# HAND-OFF VIEWS
# GDS, abstract, a timing model for each corner, netlist, parasitics, the constraints of both
# modes, the spare-cell map and the scan chain view, all from the final layout. The models are
# written from constraints without input drivers, which would otherwise count into every arc.

# The first line of the abstract, the models, the constraints and the chain view names the
# target and script that wrote them. It takes the place of the layout tool's stamp, which names
# the tool's build, so that a view built again from the same layout equals the committed copy.
stamp = sed -i -e '1i $(1)' -e '1,2{/generated-by:\|^. libraries:/d}' $@

views: $(VIEW_FILES)

$(VIEWS)/$(LEVEL).gds: $(FINAL_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(LEVEL).v: $(FINAL_NETLIST)
	mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(LEVEL).spef: $(FINAL_SPEF)
	mkdir -p $(VIEWS)
	cp $< $@

# The delivered constraints stand alone: the port delays are written by the timer, counted
# from a named register clock pin, so they need no helper script.
ifeq ($(ECO_LEVEL),)
$(VIEWS)/$(LEVEL)_%.sdc: $(FINAL_DEF) $(FINAL_SPEF) $(call content,$(SDC) flow/constraints_view.tcl)
	mkdir -p $(VIEWS)
	DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(MODE_SDC_$*) OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(LAYOUT_RUN) flow/constraints_view.tcl > $(VIEWS)/$(LEVEL)_constraints_$*.log 2>&1 \
	  || { rm -f $@; tail -3 $(VIEWS)/$(LEVEL)_constraints_$*.log; exit 1; }
	$(call stamp,# Written by make views with flow/constraints_view.tcl)
else
# Revision B has A0's constraint files, and its delivered constraints are A0's, port reference
# pin included, so that a chip times both revisions from one file. Resolved on revision B's own
# layout they named another register beside the mean at SS, one 4.4 ps off the mean at FF, and
# the views check read the output paths 4.4 ps apart from the project's SDC there.
$(VIEWS)/$(LEVEL)_%.sdc: views/rainwater_pb_%.sdc
	mkdir -p $(VIEWS)
	sed '1s/.*/# A0'"'"'s delivered constraints, copied by make views for revision B/' $< > $@
endif

# The spare-cell map lists every spare with its place and the nets on its pins.
$(VIEWS)/$(LEVEL)_spares.csv: $(FINAL_DEF) $(call content,scripts/spare_map.tcl)
	mkdir -p $(VIEWS)
	DEF=$(FINAL_DEF) MAP=$@ FLOW_HOME=$(FLOW_HOME) $(LAYOUT_RUN) scripts/spare_map.tcl > $(VIEWS)/$(LEVEL)_spare_map.log 2>&1 \
	  || { rm -f $@; tail -3 $(VIEWS)/$(LEVEL)_spare_map.log; exit 1; }

# The chain view gives each scan chain's ports, clock, length and polarity and its flops in
# shift order, traced from the scan ports on the final layout, and the flops outside the chains.
.PHONY: chain-view
chain-view: $(VIEWS)/$(LEVEL)_chains.csv

$(VIEWS)/$(LEVEL)_chains.csv: $(FINAL_DEF) $(call content,scripts/chain_view.tcl)
	mkdir -p $(VIEWS)
	DEF=$(FINAL_DEF) VIEW=$@ LEVEL=$(LEVEL) FLOW_HOME=$(FLOW_HOME) $(LAYOUT_RUN) scripts/chain_view.tcl \
	  > $(VIEWS)/$(LEVEL)_chain_view.log 2>&1 || { rm -f $@; tail -3 $(VIEWS)/$(LEVEL)_chain_view.log; exit 1; }
	$(call stamp,# Written by make chain-view with scripts/chain_view.tcl)

$(VIEWS)/$(LEVEL).lef: $(FINAL_DEF) $(call content,flow/abstract.tcl)
	mkdir -p $(VIEWS)
	DEF=$(FINAL_DEF) LEF=$@ FLOW_HOME=$(FLOW_HOME) RESERVED_TRACK_STEP=$$(sed -n 's/^export RESERVED_TRACK_STEP = //p' $(FLOW_CONFIGS) | tail -1) \
	  $(LAYOUT_RUN) flow/abstract.tcl > $(VIEWS)/$(LEVEL)_abstract.log 2>&1 \
	  || { rm -f $@; tail -3 $(VIEWS)/$(LEVEL)_abstract.log; exit 1; }
	$(call stamp,# Written by make views with flow/abstract.tcl)

MODEL_SDC := $(VIEWS)/$(if $(GRADE),$(GRADE)_)model.sdc

$(MODEL_SDC): $(call content,$(FUNC_SDC))
	mkdir -p $(VIEWS)
	grep -v set_driving_cell $(FUNC_SDC) > $@

$(VIEWS)/$(LEVEL)_%.lib: $(FINAL_DEF) $(FINAL_SPEF) $(MODEL_SDC) $(call content,flow/timing_model.tcl)
	CORNER=$(shell echo $* | tr a-z A-Z) DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(MODEL_SDC) LIBERTY=$@ \
	  FLOW_HOME=$(FLOW_HOME) $(LAYOUT_RUN) flow/timing_model.tcl > $(VIEWS)/$(LEVEL)_model_$*.log 2>&1 \
	  || { rm -f $@; tail -3 $(VIEWS)/$(LEVEL)_model_$*.log; exit 1; }
	$(call stamp,/* Written by make views with flow/timing_model.tcl */)

# The committed copies in views/ are refreshed from the build with this target.
copy-views: $(COMMITTED_VIEWS)
	mkdir -p views
	cp $^ views/

# VIEWS CHECK
# The abstract's pins, layers and reserved M7 tracks; each model's ports and arcs, and its input
# setup and hold against the timer on the delivered netlist and parasitics at the same corner;
# each delivered SDC read on the delivered netlist, against the project's own SDC on the final
# layout, and its worst setup and hold slack there, which must not be negative. The timer runs
# once a corner and mode, so make -j runs them side by side.
VIEW_CHECK := $(FLOW_DIR)/check_views
VIEW_CORNERS := SS TT FF
VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(VIEW_CHECK)/ports_$(corner).tsv) \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(VIEW_CHECK)/delivered_$(mode)_$(corner).tsv \
  $(VIEW_CHECK)/reference_$(mode)_$(corner).tsv))
CHECK_VIEWS = python3 scripts/check_views.py --views $(VIEWS) --timing $(VIEW_CHECK) --def $(FINAL_DEF) \
  --interface doc/interface.rst --config $(FLOW_CONFIGS) --platform $(FLOW_HOME)/platforms/asap7 \
  --name $(LEVEL) $(PIN_CHECK_$(GRADE))
PIN_CHECK_g12 := --pins-like views/rainwater_pb.lef
PIN_CHECK_n80 := --pins-narrow views/rainwater_pb.lef --pin-table doc/integration.rst
PIN_CHECK_m64 := --pins-like views/rainwater_pb.lef
PIN_CHECK_revb := --pins-like views/rainwater_pb.lef --obstructions-like views/rainwater_pb.lef
TIMER := sta -no_splash -exit
split = $(word $(2),$(subst _, ,$(1)))

$(VIEW_CHECK)/ports_%.tsv: $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL).spef $(VIEWS)/$(LEVEL)_func.sdc $(call content,scripts/port_timing.tcl)
	mkdir -p $(VIEW_CHECK)
	CORNER=$* NETLIST=$(VIEWS)/$(LEVEL).v SPEF=$(VIEWS)/$(LEVEL).spef SDC=$(VIEWS)/$(LEVEL)_func.sdc \
	  OUT=$@ FLOW_HOME=$(FLOW_HOME) $(TIMER) scripts/port_timing.tcl > $(VIEW_CHECK)/ports_$*.log 2>&1 \
	  || { rm -f $@; tail -3 $(VIEW_CHECK)/ports_$*.log; exit 1; }

$(VIEW_CHECK)/delivered_%.tsv: $(VIEWS)/$(LEVEL).v $(VIEWS)/$(LEVEL).spef $(VIEWS)/$(LEVEL)_func.sdc \
    $(VIEWS)/$(LEVEL)_shift.sdc $(call content,scripts/sdc_timing.tcl)
	mkdir -p $(VIEW_CHECK)
	CORNER=$(call split,$*,2) NETLIST=$(VIEWS)/$(LEVEL).v SPEF=$(VIEWS)/$(LEVEL).spef \
	  SDC=$(VIEWS)/$(LEVEL)_$(call split,$*,1).sdc OUT=$@ FLOW_HOME=$(FLOW_HOME) \
	  $(TIMER) scripts/sdc_timing.tcl > $(VIEW_CHECK)/delivered_$*.log 2>&1 \
	  || { rm -f $@; tail -3 $(VIEW_CHECK)/delivered_$*.log; exit 1; }

$(VIEW_CHECK)/reference_%.tsv: $(FINAL_DEF) $(FINAL_SPEF) $(call content,$(SDC) scripts/sdc_timing.tcl)
	mkdir -p $(VIEW_CHECK)
	CORNER=$(call split,$*,2) DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(MODE_SDC_$(call split,$*,1)) \
	  OUT=$@ FLOW_HOME=$(FLOW_HOME) openroad -exit scripts/sdc_timing.tcl > $(VIEW_CHECK)/reference_$*.log 2>&1 \
	  || { rm -f $@; tail -3 $(VIEW_CHECK)/reference_$*.log; exit 1; }

check-views: $(VIEW_FILES) $(VIEW_TIMING) scripts/check_views.py doc/interface.rst
	$(CHECK_VIEWS) > $(VIEW_CHECK)/check_views.log; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed" $(VIEW_CHECK)/check_views.log; exit $$status

# ABSTRACT ACCESS TRIAL
# The abstract placed as a macro in a small top design and routed by the layout tool: pin
# access and a route from the die edge to every signal pin, and eight nets across the block on
# reserved M7 tracks. A pin that the router finds no access to fails it too.
ACCESS_DIR := $(VIEW_CHECK)/access

check-abstract-access: $(VIEWS)/$(LEVEL).lef scripts/abstract_access.tcl
	mkdir -p $(ACCESS_DIR)
	LEF=$(VIEWS)/$(LEVEL).lef OUT=$(ACCESS_DIR) FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) \
	  $(LAYOUT_RUN) scripts/abstract_access.tcl > $(ACCESS_DIR)/abstract_access.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed|$(NO_PIN_ACCESS)" $(ACCESS_DIR)/abstract_access.log; \
	  if grep -q "$(NO_PIN_ACCESS)" $(ACCESS_DIR)/abstract_access.log; then status=1; fi; exit $$status

# Bad copies of the views, each of which the check must fail: an M7 obstruction across a
# reserved track, an M7 obstruction moved to within the spacing of a reserved track, an
# obstruction over a pin, a model without one setup arc, a model with one setup value 20 ps off,
# constraints that name a port the netlist does not have, an abstract with one pin moved
# off A0's place, and for the narrow derivative notes that list clk one M5 pitch off. The
# early write link lowers the write link's minimum input delays by 20 ps in the delivered SDC
# and in the project's, and both are timed at FF, so only the negative hold slack fails.
# A fault counts as caught by a FAIL line that the check of the good views does not print,
# so a level whose own views already fail an item still shows each fault.
VIEW_FAULTS := $(VIEW_CHECK)/faults

check-views-faults: $(VIEW_FILES) $(VIEW_TIMING) scripts/check_views.py scripts/view_faults.py scripts/sdc_timing.tcl
	mkdir -p $(VIEW_FAULTS)/timing $(VIEW_FAULTS)/early_write_timing
	python3 scripts/view_faults.py $(VIEWS) $(FINAL_DEF) $(VIEW_FAULTS) $(LEVEL) --project-sdc $(MODE_SDC_func) \
	  $(if $(filter n80,$(GRADE)),--pin-notes doc/integration.rst)
	cp $(VIEW_TIMING) $(VIEW_FAULTS)/timing/
	cp $(VIEW_TIMING) $(VIEW_FAULTS)/early_write_timing/
	CORNER=SS NETLIST=$(VIEWS)/$(LEVEL).v SPEF=$(VIEWS)/$(LEVEL).spef SDC=$(VIEW_FAULTS)/unmatched_port_func.sdc \
	  OUT=$(VIEW_FAULTS)/timing/delivered_func_SS.tsv FLOW_HOME=$(FLOW_HOME) $(TIMER) scripts/sdc_timing.tcl \
	  > $(VIEW_FAULTS)/unmatched_port_timing.log 2>&1
	CORNER=FF NETLIST=$(VIEWS)/$(LEVEL).v SPEF=$(VIEWS)/$(LEVEL).spef SDC=$(VIEW_FAULTS)/early_write_func.sdc \
	  OUT=$(VIEW_FAULTS)/early_write_timing/delivered_func_FF.tsv FLOW_HOME=$(FLOW_HOME) $(TIMER) scripts/sdc_timing.tcl \
	  > $(VIEW_FAULTS)/early_write_timing.log 2>&1 \
	  || { rm -f $(VIEW_FAULTS)/early_write_timing/delivered_func_FF.tsv; tail -3 $(VIEW_FAULTS)/early_write_timing.log; exit 1; }
	CORNER=FF DEF=$(FINAL_DEF) SPEF=$(FINAL_SPEF) SDC=$(VIEW_FAULTS)/early_write_project_func.sdc \
	  OUT=$(VIEW_FAULTS)/early_write_timing/reference_func_FF.tsv FLOW_HOME=$(FLOW_HOME) openroad -exit scripts/sdc_timing.tcl \
	  > $(VIEW_FAULTS)/early_write_reference.log 2>&1 \
	  || { rm -f $(VIEW_FAULTS)/early_write_timing/reference_func_FF.tsv; tail -3 $(VIEW_FAULTS)/early_write_reference.log; exit 1; }
	$(CHECK_VIEWS) > $(VIEW_FAULTS)/good.log; grep "^FAIL" $(VIEW_FAULTS)/good.log > $(VIEW_FAULTS)/good_failures.txt; \
	  sed "s/^/good views: /" $(VIEW_FAULTS)/good_failures.txt
	status=0; \
	for fault in reserved_track:--lef=$(VIEW_FAULTS)/reserved_track.lef \
	    near_track:--lef=$(VIEW_FAULTS)/near_track.lef \
	    covered_pin:--lef=$(VIEW_FAULTS)/covered_pin.lef \
	    missing_arc:--liberty=SS=$(VIEW_FAULTS)/missing_arc_ss.lib \
	    setup_off:--liberty=FF=$(VIEW_FAULTS)/setup_off_ff.lib \
	    unmatched_port:--timing=$(VIEW_FAULTS)/timing \
	    early_write:--timing=$(VIEW_FAULTS)/early_write_timing \
	    moved_pin:--lef=$(VIEW_FAULTS)/moved_pin.lef$(if $(PIN_CHECK_$(GRADE)),,:--pins-like=views/rainwater_pb.lef) \
	    $(if $(filter n80,$(GRADE)),table_pin:--pin-table=$(VIEW_FAULTS)/table_pin_notes.rst); do \
	  name=$${fault%%:*}; \
	  $(CHECK_VIEWS) $$(echo $${fault#*:} | tr : ' ') > $(VIEW_FAULTS)/$$name.log; \
	  grep "^FAIL" $(VIEW_FAULTS)/$$name.log | grep -vxF -f $(VIEW_FAULTS)/good_failures.txt \
	    > $(VIEW_FAULTS)/$$name.failures; \
	  sed "s/^/$$name: /" $(VIEW_FAULTS)/$$name.failures; \
	  if [ ! -s $(VIEW_FAULTS)/$$name.failures ]; then echo "$$name: not caught"; status=1; fi; \
	done; \
	exit $$status

# SCAN CHAIN CHECK
# Each chain's length and polarity in the chain view against the scan test's flush of the same
# level's final netlist. A scan log older than that netlist fails, so make scan comes first.
CHAIN_VIEW = $(VIEWS)/$(LEVEL)_chains.csv
CHAIN_LOG = $(SIM_DIR)/scan.log
CHAIN_NETLIST = $(FINAL_NETLIST)
CHAIN_CHECK_LOG = $(FLOW_DIR)/check_chains.log
CHECK_CHAINS = python3 scripts/check_chains.py --netlist $(CHAIN_NETLIST)

.PHONY: check-chains check-chains-faults

check-chains: $(CHAIN_VIEW) scripts/check_chains.py
	mkdir -p $(dir $(CHAIN_CHECK_LOG))
	$(CHECK_CHAINS) $(CHAIN_VIEW) $(CHAIN_LOG) > $(CHAIN_CHECK_LOG); \
	  status=$$?; grep -E "^FAIL|^PASS chain|passed" $(CHAIN_CHECK_LOG); exit $$status

# Bad inputs, each of which must fail. The check gets a view without the middle flop of chain 3,
# a view one flop shorter that agrees with itself, a view with the polarity of chain 5 turned,
# no log, a log cut before its last chain and a log older than the netlist. The view script gets
# layouts with one flop's SI tied low, two new flops shifting into each other, an AND gate in a
# shift path and scan_out[3] taken from the middle of its chain.
CHAIN_FAULTS := $(FLOW_DIR)/chain_faults

check-chains-faults: $(CHAIN_VIEW) $(FINAL_DEF) scripts/check_chains.py scripts/chain_faults.py scripts/chain_faults.tcl \
    scripts/chain_view.tcl
	rm -rf $(CHAIN_FAULTS)
	mkdir -p $(CHAIN_FAULTS)
	python3 scripts/chain_faults.py $(CHAIN_VIEW) $(CHAIN_LOG) $(CHAIN_NETLIST) $(CHAIN_FAULTS)
	status=0; \
	for fault in missing_flop:$(CHAIN_FAULTS)/missing_flop.csv:$(CHAIN_LOG) \
	    short_chain:$(CHAIN_FAULTS)/short_chain.csv:$(CHAIN_LOG) \
	    turned_polarity:$(CHAIN_FAULTS)/turned_polarity.csv:$(CHAIN_LOG) \
	    no_log:$(CHAIN_VIEW):$(CHAIN_FAULTS)/no_scan.log \
	    cut_log:$(CHAIN_VIEW):$(CHAIN_FAULTS)/cut_scan.log \
	    stale_log:$(CHAIN_VIEW):$(CHAIN_FAULTS)/stale_scan.log; do \
	  name=$${fault%%:*}; files=$${fault#*:}; \
	  $(CHECK_CHAINS) $${files%%:*} $${files#*:} > $(CHAIN_FAULTS)/$$name.log; \
	  result=$$?; \
	  grep "^FAIL" $(CHAIN_FAULTS)/$$name.log | sed "s/^/$$name: /"; \
	  if [ $$result -eq 0 ]; then echo "$$name: not caught"; status=1; fi; \
	done; \
	flop=$$(awk -F, '$$1 == "flop" && $$2 == 3 && $$3 == 600 { print $$4 }' $(CHAIN_VIEW)); \
	for fault in tied_input loop unknown_cell open_end; do \
	  if ! DEF=$(FINAL_DEF) FLOP="$$flop" FAULT=$$fault OUT=$(CHAIN_FAULTS)/$$fault.def FLOW_HOME=$(FLOW_HOME) \
	      $(LAYOUT_RUN) scripts/chain_faults.tcl > $(CHAIN_FAULTS)/$${fault}_layout.log 2>&1; then \
	    echo "$$fault: not planted"; tail -2 $(CHAIN_FAULTS)/$${fault}_layout.log; status=1; continue; \
	  fi; \
	  DEF=$(CHAIN_FAULTS)/$$fault.def VIEW=$(CHAIN_FAULTS)/$$fault.csv LEVEL=$(LEVEL) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_RUN) scripts/chain_view.tcl > $(CHAIN_FAULTS)/$$fault.log 2>&1; \
	  result=$$?; \
	  if [ $$result -ne 0 ] && grep -q "FLW-0980" $(CHAIN_FAULTS)/$$fault.log; then \
	    echo "$$fault: $$(grep -m1 "FLW-0980" $(CHAIN_FAULTS)/$$fault.log)"; \
	  else \
	    echo "$$fault: not caught (exit $$result)"; tail -2 $(CHAIN_FAULTS)/$$fault.log; status=1; \
	  fi; \
	  rm -f $(CHAIN_FAULTS)/$$fault.def; \
	done; \
	exit $$status

# PIN TABLE
# The north and south pins of the level's abstract, as the integration notes list them for the
# narrow derivative.
pin-table: $(VIEWS)/$(LEVEL).lef
	python3 scripts/pin_table.py $<

# ROUTED PICTURE
ROUTED_PICTURE := $(BUILD)/pictures/$(if $(GRADE),$(GRADE)_)routed

routed-picture: $(FINAL_DEF)
	mkdir -p $(BUILD)/pictures
	DEF=$(FINAL_DEF) PNG=$(ROUTED_PICTURE)_full.png FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl > $(ROUTED_PICTURE)_picture.log 2>&1
	pngquant --force --output $(ROUTED_PICTURE).png 16 $(ROUTED_PICTURE)_full.png

# DRC DRAWS
# The sign-off run checks a draw of the die's windows; further seeds draw others. Each draw of
# A0 and of A1 has its own folder, and the coverage lists the windows that the full runs and
# the draws have checked between them, and fails while any window is left.
DRC_SEEDS ?= 1 2 3 4 5 6 7 8
DIE_SIZE = $(shell sed -n 's/^export DIE_WIDTH = //p' $(FLOW_CONFIGS) | tail -1) $(shell sed -n 's/^export DIE_HEIGHT = //p' $(FLOW_CONFIGS) | tail -1)

DRC_NAME := $(if $(GRADE),$(GRADE),a0)

drc-draws:
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only drc --seed $$seed --out $(BUILD)/signoff/drc_$(DRC_NAME)_seed$$seed \
	    > $(BUILD)/signoff/drc_$(DRC_NAME)_seed$$seed.log 2>&1; \
	done

a1-drc-draws:
	for seed in $(DRC_SEEDS); do \
	  signoff run signoff/rainwater_pb_a1.toml -j $(THREADS) --only drc --seed $$seed --out $(BUILD)/signoff/drc_a1_seed$$seed \
	    > $(BUILD)/signoff/drc_a1_seed$$seed.log 2>&1; \
	done

# Revision B's coverage names the windows that hold its new cells and fillers.
DRC_CELLS_revb = --cells $(FINAL_DEF) '^(revb_|REVB_FILLER_|u_csr_cdc\.wait_seen\$$)'
# The derivatives' coverage names the windows that hold their input hold delay cells.
DRC_CELLS_n80 = --cells $(FINAL_DEF) '^port_hold_'
DRC_CELLS_m64 = --cells $(FINAL_DEF) '^port_hold_'

drc-coverage:
	$(PYTHON_EXE) scripts/drc_windows.py $(DRC_CELLS_$(GRADE)) $(DIE_SIZE) $(SIGNOFF_DIR) $(wildcard $(BUILD)/signoff/drc_$(DRC_NAME)_seed*[0-9])

# A1's coverage also lists the windows where A1's GDS differs from A0's on any layer, and
# which of them the runs have checked.
a1-drc-coverage:
	$(PYTHON_EXE) scripts/drc_windows.py --changed $(FINAL_GDS) $(A1_FINAL_GDS) $(DIE_SIZE) $(BUILD)/signoff/a1 \
	  $(wildcard $(BUILD)/signoff/drc_a1_seed*[0-9])

# CONTINUOUS INTEGRATION
ci:
	bash .ci/run

# CONGESTION BY LAYER AND REGION
# The global route's gcell edges over the derated and over the track capacity, by layer and by
# region of the floorplan, whose totals must equal the router's own. It reads the database that
# the last global route left and has no prerequisite, so that it never starts the layout.
CONGESTION := $(FLOW_DIR)/congestion_by_region.txt

.PHONY: congestion
congestion:
	mkdir -p $(FLOW_DIR)
	rm -f $(CONGESTION)
	ODB=$(RESULTS)/5_1_grt.odb LOG=$(FLOW_DIR)/logs/asap7/rainwater_pb/base/5_1_grt.log OUT=$(CONGESTION) \
	  ROUTER_TOTAL_PATTERN='$(ROUTER_TOTAL_PATTERN)' THREADS=$(THREADS) \
	  $(LAYOUT_RUN) scripts/congestion.tcl > $(FLOW_DIR)/congestion.log 2>&1; \
	  status=$$?; if [ -f $(CONGESTION) ]; then cat $(CONGESTION); else tail -2 $(FLOW_DIR)/congestion.log; fi; exit $$status

include eco/eco.mk
include eco/revb.mk
