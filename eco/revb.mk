# REVISION B LAYOUT
# Revision B is an all-layer ECO on a copy of the routed A0 database, in a layout variant of A0's
# work folder as A1 is. The place stage adds the new cells of both changes and legalizes them
# alone, the route stage routes the changed nets again, and the stock flow's final report and
# GDS steps go on from there. make GRADE=revb runs the level's views and checks on that layout.
REVB_WORK := $(BUILD)/flow/wq$(WQ_DEPTH)
REVB_RESULTS := $(REVB_WORK)/results/asap7/rainwater_pb/revb
REVB_REPORTS := $(REVB_WORK)/reports/asap7/rainwater_pb/revb
REVB_START := $(REVB_WORK)/results/asap7/rainwater_pb/base/6_final.odb
REVB_PLACE_ODB := $(REVB_RESULTS)/revb_1_place.odb
REVB_ODB := $(REVB_RESULTS)/6_1_fill.odb
REVB_FINAL_DEF := $(REVB_RESULTS)/6_final.def
REVB_FINAL_GDS := $(REVB_RESULTS)/6_final.gds
REVB_PLACE_SCRIPTS := eco/revb_place.tcl eco/a1_change1.tcl eco/revb_change2.tcl

# The fill cells of A0's fill step, every threshold voltage
REVB_FILL_CELLS := $(foreach vt,R L SL,$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

.PHONY: revb-layout revb-early

ifeq ($(GRADE),)
revb-layout: $(REVB_FINAL_GDS)

$(REVB_PLACE_ODB): $(FINAL_DEF) $(call content,$(REVB_PLACE_SCRIPTS))
	mkdir -p $(REVB_RESULTS) $(REVB_REPORTS)
	A0_ODB=$(REVB_START) REVB_PLACE_ODB=$@ REVB_REPORTS=$(REVB_REPORTS) THREADS=$(THREADS) \
	  FILL_CELLS="$(REVB_FILL_CELLS)" $(LAYOUT_RUN) eco/revb_place.tcl > $(REVB_REPORTS)/place.log 2>&1 \
	  || { rm -f $@; tail -5 $(REVB_REPORTS)/place.log; exit 1; }
	grep -E "FLW-09(6[0-9]|9[0-9])" $(REVB_REPORTS)/place.log | cut -c1-300

$(REVB_ODB): $(REVB_PLACE_ODB) $(call content,eco/revb_route.tcl eco/reserved_tracks.tcl flow/through_tracks.tcl)
	cp $(RESULTS)/6_final.sdc $(REVB_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(REVB_RESULTS)/6_final.sdc
	REVB_PLACE_ODB=$(REVB_PLACE_ODB) REVB_ODB=$@ REVB_REPORTS=$(REVB_REPORTS) THREADS=$(THREADS) \
	  ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" $(LAYOUT_RUN) eco/revb_route.tcl > $(REVB_REPORTS)/route.log 2>&1 \
	  || { rm -f $@; tail -5 $(REVB_REPORTS)/route.log; exit 1; }
	grep -E "FLW-0968|FLW-0962|Number of violations" $(REVB_REPORTS)/route.log | tail -3

$(REVB_FINAL_DEF): $(REVB_ODB) $(call content,flow/final_rc.tcl)
	$(LAYOUT) FLOW_VARIANT=revb PRE_FINAL_REPORT_TCL=$(PROJECT)/flow/final_rc.tcl do-6_report

$(REVB_FINAL_GDS): $(REVB_FINAL_DEF)
	$(LAYOUT) FLOW_VARIANT=revb do-gds
endif

# REVISION B EARLY SIGN-OFF
# Revision B is placed only as an ECO on the routed A0 database, which CI does not build, so its
# early run reads the synthesized netlist of the patched RTL, as A1's does, where no taps are
# judged.
revb-early: $(A1_NETLIST)
	signoff run signoff/rainwater_pb_revb.toml -j $(THREADS) --early $(A1_NETLIST) --out $(BUILD)/signoff/revb_early

# LAYER COMPARISON
# Every layer of revision B's GDS against A0's, with the regions that differ. A base-layer
# difference passes only inside a cell that is in one DEF alone or moved or changed master (the
# new cells, the removed fillers and the new fillers), grown by how far the cell's own drawing
# reaches past its outline. The report is written whatever it finds, and revb-compare judges it.
REVB_A0 := $(REVB_WORK)/results/asap7/rainwater_pb/base
REVB_LAYERS := $(BUILD)/views/rainwater_pb_revb_layers.txt
REVB_LEF_ARGS := $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  --lef $(FLOW_HOME)/platforms/asap7/lef/$(SRAM_MACRO).lef
LAYER_PROPERTIES := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

.PHONY: revb-compare revb-layer-faults

$(REVB_LAYERS): $(REVB_A0)/6_final.gds $(REVB_FINAL_GDS) $(REVB_A0)/6_final.def $(REVB_FINAL_DEF) $(call content,eco/compare_layers.py)
	mkdir -p $(@D)
	$(PYTHON_EXE) eco/compare_layers.py $(REVB_A0)/6_final.gds $(REVB_FINAL_GDS) $(LAYER_PROPERTIES) \
	  --defs $(REVB_A0)/6_final.def $(REVB_FINAL_DEF) $(REVB_LEF_ARGS) > $@; \
	  grep -q "outside the changed cells" $@ || { rm -f $@; exit 1; }
	sed -i '1i # Written by make revb-compare with eco/compare_layers.py' $@

revb-compare: $(REVB_LAYERS)
	cat $<
	grep -q "differ, 0 of them outside the changed cells" $<

# Bad copies of revision B's GDS, each of which the comparison must fail: an LVT box over a filler
# and a filler missing, both at least 5 um from every changed cell. A crash also exits 1, so a
# fault counts as caught only with an OUTSIDE line and the summary.
REVB_LAYER_FAULTS := $(BUILD)/revb/layer_faults

revb-layer-faults: $(REVB_A0)/6_final.gds $(REVB_FINAL_GDS) $(REVB_FINAL_DEF)
	mkdir -p $(REVB_LAYER_FAULTS)
	status=0; \
	for fault in extra_shape missing_filler; do \
	  $(PYTHON_EXE) eco/layer_faults.py $$fault $(REVB_FINAL_GDS) $(REVB_A0)/6_final.def $(REVB_FINAL_DEF) \
	    $(REVB_LAYER_FAULTS)/$$fault.gds $(REVB_LEF_ARGS) || exit 1; \
	  $(PYTHON_EXE) eco/compare_layers.py $(REVB_A0)/6_final.gds $(REVB_LAYER_FAULTS)/$$fault.gds $(LAYER_PROPERTIES) \
	    --defs $(REVB_A0)/6_final.def $(REVB_FINAL_DEF) $(REVB_LEF_ARGS) > $(REVB_LAYER_FAULTS)/$$fault.txt; \
	  if [ $$? -eq 1 ] && grep -q "^OUTSIDE" $(REVB_LAYER_FAULTS)/$$fault.txt \
	     && grep -q "outside the changed cells" $(REVB_LAYER_FAULTS)/$$fault.txt; \
	  then echo "$$fault: caught"; grep "outside the changed cells" $(REVB_LAYER_FAULTS)/$$fault.txt; \
	  else echo "$$fault: not caught"; status=1; fi; \
	done; exit $$status

# SPARE MAP
# Revision B takes no spare, so its spare-cell map must equal A0's committed one.
.PHONY: revb-spares

revb-spares: $(BUILD)/views/rainwater_pb_revb_spares.csv
	cmp $< views/rainwater_pb_spares.csv && echo "PASS spare map: $$(($$(wc -l < $<) - 1)) spares, equal to A0's"

# PICTURES
# The routed die as for every level, and the region of the new cells drawn from the GDS with a
# red box around each one.
REVB_PICTURE := $(BUILD)/pictures/revb
REVB_MARK := ^(revb_.*_gate|u_csr_cdc\.wait_seen\$$_DFF_P_)$$

.PHONY: revb-picture

revb-picture: $(REVB_FINAL_GDS)
	mkdir -p $(BUILD)/pictures
	DEF=$(REVB_FINAL_DEF) PNG=$(REVB_PICTURE)_routed_full.png MARK='$(REVB_MARK)' MARK_BOXES=$(REVB_PICTURE)_marked.txt \
	  FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_picture.tcl > $(REVB_PICTURE)_picture.log 2>&1
	pngquant --force --output $(REVB_PICTURE)_routed.png 16 $(REVB_PICTURE)_routed_full.png
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/marked_picture.py $(REVB_FINAL_GDS) $(REVB_PICTURE)_marked.txt \
	  $(LAYER_PROPERTIES) $(REVB_PICTURE)_eco_full.png
	pngquant --force --output $(REVB_PICTURE)_eco.png 16 $(REVB_PICTURE)_eco_full.png

# FLAG PATHS AGAINST A0 AND A1
# The flag paths and the bank-choice loop at SS in A0, A1 and revision B, each with its own
# extracted parasitics.
.PHONY: revb-timing

revb-timing: $(REVB_FINAL_DEF)
	mkdir -p $(REVB_REPORTS)
	for variant in base a1 revb; do \
	  ODB=$(REVB_WORK)/results/asap7/rainwater_pb/$$variant/6_final.odb \
	  SPEF=$(REVB_WORK)/results/asap7/rainwater_pb/$$variant/6_final.spef \
	  SDC=constraints/rainwater_pb_func.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_RUN) eco/flag_timing.tcl > $(REVB_REPORTS)/flag_timing_$$variant.log 2>&1 \
	    || { tail -5 $(REVB_REPORTS)/flag_timing_$$variant.log; exit 1; }; \
	  grep -E "^(DESIGN|FLAG|LOOP)" $(REVB_REPORTS)/flag_timing_$$variant.log | sed "s/^/$$variant: /"; \
	done

# FULL FLAGS AND REROUTED SINKS
# The worst path from each full flag stage by stage in A1 and revision B, and the arrival at
# every sink of the clock leaf and scan-enable net that the ECO routed again, against A0's:
# the clock leaf in func, the scan enable in shift, at SS and FF.
.PHONY: revb-flag-stages revb-sinks
REVB_REROUTED_CLOCK := clknet_leaf_61_clk
REVB_REROUTED_SCAN := scan_enable_126

revb-flag-stages: $(REVB_FINAL_DEF)
	mkdir -p $(REVB_REPORTS)
	for variant in a1 revb; do \
	  ODB=$(REVB_WORK)/results/asap7/rainwater_pb/$$variant/6_final.odb \
	  SPEF=$(REVB_WORK)/results/asap7/rainwater_pb/$$variant/6_final.spef \
	  SDC=constraints/rainwater_pb_func.sdc FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_RUN) eco/flag_stages.tcl > $(REVB_REPORTS)/flag_stages_$$variant.log 2>&1 \
	    || { tail -5 $(REVB_REPORTS)/flag_stages_$$variant.log; exit 1; }; \
	  grep -E "full_q.*/QN|slack" $(REVB_REPORTS)/flag_stages_$$variant.log | sed "s/^/$$variant: /"; \
	done

revb-sinks: $(REVB_FINAL_DEF) eco/compare_arrivals.py
	mkdir -p $(REVB_REPORTS)
	for corner in SS FF; do \
	  for mode in func shift; do \
	    nets=$(REVB_REROUTED_CLOCK); [ $$mode = shift ] && nets=$(REVB_REROUTED_SCAN); \
	    for variant in base revb; do \
	      ODB=$(REVB_WORK)/results/asap7/rainwater_pb/$$variant/6_final.odb \
	      SPEF=$(REVB_WORK)/results/asap7/rainwater_pb/$$variant/6_final.spef \
	      SDC=constraints/rainwater_pb_$$mode.sdc CORNER=$$corner NETS=$$nets FLOW_HOME=$(FLOW_HOME) \
	        $(LAYOUT_RUN) eco/sink_arrivals.tcl > $(REVB_REPORTS)/sinks_$${variant}_$${mode}_$$corner.log 2>&1 \
	        || { tail -5 $(REVB_REPORTS)/sinks_$${variant}_$${mode}_$$corner.log; exit 1; }; \
	    done; \
	    $(PYTHON_EXE) eco/compare_arrivals.py "$$mode $$corner" $(REVB_REPORTS)/sinks_base_$${mode}_$$corner.log \
	      $(REVB_REPORTS)/sinks_revb_$${mode}_$$corner.log || exit 1; \
	  done; \
	done
