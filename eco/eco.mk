# A1 SOURCES
# The A1 RTL, model and testbench are a patched copy in the build folder. The checkout stays A0,
# so that make still rebuilds the A0 database from it. A1_CHANGES can name one change alone,
# which gets its own folder and layout variant. With GRADE set, the same changes are tried on
# the grade's routed database, in the grade's own folders. Revision B (GRADE=revb) reads A1's
# patched sources and netlist, which A0's make builds.
A1_CHANGES ?= change1 change2
empty :=
space := $(empty) $(empty)
A1_TAG := $(subst $(space),_,$(strip $(A1_CHANGES)))
A1_SUFFIX := $(if $(filter-out change1_change2,$(A1_TAG)),_$(A1_TAG))
A1_GRADE := $(filter-out revb,$(GRADE))
A1_DIR := $(BUILD)/$(if $(A1_GRADE),$(A1_GRADE)/)a1$(if $(A1_SUFFIX),/$(A1_TAG))
A1_SOURCE := $(A1_DIR)/src
A1_PATCHES := $(foreach change,$(A1_CHANGES),eco/a1_$(change).patch) eco/a1_bench.patch
A1_STAMP := $(A1_SOURCE)/patched.stamp
A1_RTL := $(addprefix $(A1_SOURCE)/,$(RTL))

.PHONY: a1-source a1-synth a1-eco a1-layout a1-equiv a1-timing a1-compare a1-function a1 a1-netlist-tests a1-signoff \
  a1-full-flag a1-views

a1-source: $(A1_STAMP)

ifeq ($(ECO_LEVEL),)
$(A1_STAMP): $(call content,$(A1_PATCHES) $(RTL) $(wildcard model/* tb/*.sv tb/models/* tests/full_flag/*))
	rm -rf $(A1_SOURCE)
	mkdir -p $(A1_SOURCE)/tests
	cp -r rtl model tb $(A1_SOURCE)/
	cp -r tests/full_flag $(A1_SOURCE)/tests/
	for patch in $(A1_PATCHES); do \
	  patch -d $(A1_SOURCE) -p1 --quiet --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@
endif

# A1 SYNTHESIS
# The patched RTL is synthesized with A0's script and settings. Its netlist is the reference of
# the ECO's equivalence check.
A1_SYNTH := $(A1_DIR)/synth
A1_NETLIST := $(A1_SYNTH)/rainwater_pb.v

a1-synth: $(A1_NETLIST)

ifeq ($(ECO_LEVEL),)
$(A1_NETLIST): SYNTH_DIR = $(A1_SYNTH)
$(A1_NETLIST): RTL = $(A1_RTL)
$(A1_NETLIST): $(A1_STAMP) $(call content,$(FUNC_SDC) tools/synth.tcl)
	mkdir -p $(A1_SYNTH)
	$(SYNTHESIZE)
else
$(A1_STAMP): FORCE
	$(MAKE) GRADE= a1-source

$(A1_NETLIST): FORCE
	$(MAKE) GRADE= a1-synth
endif

# A1 EARLY SIGN-OFF
# A1 is placed only as an ECO on the routed A0 database, which CI does not build, so its early
# run reads the synthesized netlist of the patched RTL, where no taps are judged.
.PHONY: a1-early

a1-early: $(A1_NETLIST)
	signoff run signoff/rainwater_pb_a1.toml -j $(THREADS) --early $(A1_NETLIST) --out $(BUILD)/signoff/a1_early

# A1 LAYOUT
# The ECO scripts work on a copy of the routed A0 database and save it as the fill stage of
# the layout variant a1, from which the stock flow's final report and GDS steps go on.
A1_VARIANT := a1$(A1_SUFFIX)
A1_RESULTS := $(FLOW_DIR)/results/asap7/rainwater_pb/$(A1_VARIANT)
A1_REPORTS := $(FLOW_DIR)/reports/asap7/rainwater_pb/$(A1_VARIANT)
A1_ODB := $(A1_RESULTS)/6_1_fill.odb
A1_FINAL_DEF := $(A1_RESULTS)/6_final.def
A1_FINAL_GDS := $(A1_RESULTS)/6_final.gds
A1_SCRIPTS := eco/a1.tcl eco/reserved_tracks.tcl flow/through_tracks.tcl $(foreach change,$(A1_CHANGES),eco/a1_$(change).tcl)

a1-eco: $(A1_ODB)
a1-layout: $(A1_FINAL_GDS)

$(A1_ODB): $(FINAL_DEF) $(call content,$(A1_SCRIPTS))
	mkdir -p $(A1_RESULTS) $(A1_REPORTS)
	cp $(RESULTS)/6_final.sdc $(A1_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(A1_RESULTS)/6_final.sdc
	A0_ODB=$(RESULTS)/6_final.odb A1_ODB=$@ A1_CHANGES="$(A1_CHANGES)" THREADS=$(THREADS) \
	  A1_REPORTS=$(A1_REPORTS) ECO_ROUTE_ARGS="$(ECO_ROUTE_ARGS)" $(LAYOUT_RUN) eco/a1.tcl > $(A1_REPORTS)/eco.log 2>&1 \
	  || { tail -5 $(A1_REPORTS)/eco.log; exit 1; }
	grep -E "FLW-09(6[0-9]|7[0-9])" $(A1_REPORTS)/eco.log

# The final report of the respin takes the supply-layer settings alone: a level's clock Vt ECO
# ran on its own routed database, and running it again here would swap cells, which a
# metal-only respin may not.
$(A1_FINAL_DEF): $(A1_ODB)
	$(LAYOUT) FLOW_VARIANT=$(A1_VARIANT) PRE_FINAL_REPORT_TCL=$(PROJECT)/flow/final_rc.tcl do-6_report

$(A1_FINAL_GDS): $(A1_FINAL_DEF)
	$(LAYOUT) FLOW_VARIANT=$(A1_VARIANT) do-gds

# A1 VIEWS
# The A1 GDS, its spare-cell map, the layer comparison with A0 and, for A0's A1, its own timing
# models. Pins and base layers are those of A0, so the abstract stays A0's (a1-abstract shows
# that A1's own equals it); the metal changes reroute nets and change 2 reaches the ring read
# path, so the models are written from A1's routed layout.
A1_VIEWS := $(A1_DIR)/views
A1_VIEW := $(A1_VIEWS)/rainwater_pb_$(A1_VARIANT)
A1_LAYERS := $(A1_VIEW)_layers.txt
A1_SPEF := $(A1_RESULTS)/6_final.spef
A1_MODELS := $(if $(GRADE),,$(addprefix $(A1_VIEW),_ss.lib _tt.lib _ff.lib))
A1_VIEW_FILES := $(A1_VIEW).gds $(A1_VIEW)_spares.csv $(A1_LAYERS) $(A1_MODELS)
A1_COMMITTED_VIEWS := $(A1_VIEW)_spares.csv $(A1_MODELS)

.PHONY: a1-abstract a1-model-compare

a1-views: $(A1_VIEW_FILES)

ifeq ($(GRADE),)
copy-views: $(A1_COMMITTED_VIEWS)
endif

$(A1_VIEW).gds: $(A1_FINAL_GDS)
	mkdir -p $(A1_VIEWS)
	cp $< $@

# A spare that a change took has other nets on its pins than in A0's map, and the ECO log names
# the change that took it. The map is written only where both say the same.
$(A1_VIEW)_spares.csv: $(A1_FINAL_DEF) $(VIEWS)/$(LEVEL)_spares.csv $(call content,scripts/spare_map.tcl scripts/spare_changes.py)
	mkdir -p $(A1_VIEWS)
	DEF=$(A1_FINAL_DEF) MAP=$(A1_VIEWS)/spares_all.csv FLOW_HOME=$(FLOW_HOME) $(LAYOUT_RUN) scripts/spare_map.tcl \
	  > $(A1_VIEWS)/spare_map.log 2>&1 || { tail -3 $(A1_VIEWS)/spare_map.log; exit 1; }
	python3 scripts/spare_changes.py $(VIEWS)/$(LEVEL)_spares.csv $(A1_VIEWS)/spares_all.csv $(A1_REPORTS)/eco.log \
	  A1 > $@ || { rm -f $@; exit 1; }

# A1's timing models, one layout-tool session a corner, with A0's script and model constraints (the
# functional SDC without its input drivers) on A1's routed layout and its own parasitics.
$(A1_SPEF): $(A1_FINAL_DEF)

ifeq ($(GRADE),)
$(A1_VIEW)_%.lib: $(A1_FINAL_DEF) $(A1_SPEF) $(MODEL_SDC) $(call content,flow/timing_model.tcl)
	mkdir -p $(A1_VIEWS)
	CORNER=$(shell echo $* | tr a-z A-Z) DEF=$(A1_FINAL_DEF) SPEF=$(A1_SPEF) SDC=$(MODEL_SDC) LIBERTY=$@ \
	  FLOW_HOME=$(FLOW_HOME) $(LAYOUT_RUN) flow/timing_model.tcl > $(A1_VIEW)_model_$*.log 2>&1 \
	  || { rm -f $@; tail -3 $(A1_VIEW)_model_$*.log; exit 1; }
	$(call stamp,/* Written by make a1-views with flow/timing_model.tcl */)

# A1's abstract, written as A0's is, into a scratch file that is not delivered: its pins and
# obstructions, all but the first line, must equal the committed A0 abstract that A1 is handed
# over with.
$(A1_VIEW).lef: $(A1_FINAL_DEF) $(call content,flow/abstract.tcl)
	mkdir -p $(A1_VIEWS)
	DEF=$(A1_FINAL_DEF) LEF=$@ FLOW_HOME=$(FLOW_HOME) RESERVED_TRACK_STEP=$$(sed -n 's/^export RESERVED_TRACK_STEP = //p' $(FLOW_CONFIGS) | tail -1) \
	  $(LAYOUT_RUN) flow/abstract.tcl > $(A1_VIEW)_abstract.log 2>&1 \
	  || { rm -f $@; tail -3 $(A1_VIEW)_abstract.log; exit 1; }
	$(call stamp,# Written by make a1-abstract with flow/abstract.tcl)

a1-abstract: $(A1_VIEW).lef
	tail -n +2 views/rainwater_pb.lef > $(A1_VIEW)_a0_body.lef
	tail -n +2 $< > $(A1_VIEW)_body.lef
	diff $(A1_VIEW)_a0_body.lef $(A1_VIEW)_body.lef > $(A1_VIEW)_abstract.diff; \
	  status=$$?; cat $(A1_VIEW)_abstract.diff; \
	  [ $$status -eq 0 ] && echo "A1 abstract equals views/rainwater_pb.lef but its first line"; exit $$status

# The largest difference of each corner's A1 model from A0's committed one, over every pin, arc
# and table value.
a1-model-compare: $(A1_MODELS)
	status=0; \
	for corner in ss tt ff; do \
	  python3 scripts/compare_models.py views/rainwater_pb_$$corner.lib $(A1_VIEW)_$$corner.lib || status=1; \
	done; \
	exit $$status
endif

# A1 is delivered with the level's committed chain view. Change 2 takes a spare flop that is
# already on a chain and changes only its D, so no chain changes. a1-chains traces A1's own
# layout into a scratch view, which must equal the committed one in all but its first two lines,
# and compares it with the scan test of the A1 netlist (a1-netlist-tests).
A1_CHAINS := $(A1_VIEW)_chains.csv

.PHONY: a1-chains

$(A1_CHAINS): $(A1_FINAL_DEF) $(call content,scripts/chain_view.tcl)
	mkdir -p $(A1_VIEWS)
	DEF=$(A1_FINAL_DEF) VIEW=$@ LEVEL=rainwater_pb_$(A1_VARIANT) FLOW_HOME=$(FLOW_HOME) $(LAYOUT_RUN) scripts/chain_view.tcl \
	  > $(A1_VIEW)_chain_view.log 2>&1 || { rm -f $@; tail -3 $(A1_VIEW)_chain_view.log; exit 1; }
	$(call stamp,# Written by make a1-chains with scripts/chain_view.tcl)

a1-chains: $(A1_CHAINS) scripts/check_chains.py
	tail -n +3 views/$(LEVEL)_chains.csv > $(A1_VIEW)_chains_committed_body.csv
	tail -n +3 $< > $(A1_VIEW)_chains_body.csv
	diff $(A1_VIEW)_chains_committed_body.csv $(A1_VIEW)_chains_body.csv > $(A1_VIEW)_chains.diff; \
	  status=$$?; head -20 $(A1_VIEW)_chains.diff; \
	  [ $$status -eq 0 ] && echo "A1 chains equal views/$(LEVEL)_chains.csv in all but the first two lines"; \
	  python3 scripts/check_chains.py --netlist $(A1_RESULTS)/6_final.v $< $(A1_SIM_DIR)/scan.log \
	    > $(A1_VIEW)_check_chains.log || status=1; \
	  grep -E "^FAIL|^PASS chain|passed" $(A1_VIEW)_check_chains.log; exit $$status

# Every layer of the two GDS files, XORed. The report is written whatever it finds, and
# a1-compare judges it.
$(A1_LAYERS): $(FINAL_GDS) $(A1_FINAL_GDS) $(call content,eco/compare_layers.py)
	mkdir -p $(A1_VIEWS)
	$(PYTHON_EXE) eco/compare_layers.py $(FINAL_GDS) $(A1_FINAL_GDS) $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp > $@; \
	  grep -q "layers compared" $@ || { rm -f $@; exit 1; }

# A1 is handed over with A0's abstract and constraints beside its own models, netlist and
# parasitics. a1-check-views times that set as check-views times a level's views, with A0's
# own SDC on A1's routed layout as the reference.
ifeq ($(GRADE),)
A1_VIEW_CHECK := $(A1_VIEWS)/check_views
A1_ROUTED_VIEW := $(A1_RESULTS)/6_final.v
A1_DELIVERED_SDC := $(VIEWS)/$(LEVEL)
A1_VIEW_TIMING := $(foreach corner,$(VIEW_CORNERS),$(A1_VIEW_CHECK)/ports_$(corner).tsv) \
  $(foreach mode,func shift,$(foreach corner,SS FF,$(A1_VIEW_CHECK)/delivered_$(mode)_$(corner).tsv \
  $(A1_VIEW_CHECK)/reference_$(mode)_$(corner).tsv))

.PHONY: a1-check-views

$(A1_ROUTED_VIEW): $(A1_FINAL_DEF)

$(A1_VIEW_CHECK)/ports_%.tsv: $(A1_ROUTED_VIEW) $(A1_SPEF) $(A1_DELIVERED_SDC)_func.sdc $(call content,scripts/port_timing.tcl)
	mkdir -p $(A1_VIEW_CHECK)
	CORNER=$* NETLIST=$(A1_ROUTED_VIEW) SPEF=$(A1_SPEF) SDC=$(A1_DELIVERED_SDC)_func.sdc \
	  OUT=$@ FLOW_HOME=$(FLOW_HOME) $(TIMER) scripts/port_timing.tcl > $(A1_VIEW_CHECK)/ports_$*.log 2>&1 \
	  || { rm -f $@; tail -3 $(A1_VIEW_CHECK)/ports_$*.log; exit 1; }

$(A1_VIEW_CHECK)/delivered_%.tsv: $(A1_ROUTED_VIEW) $(A1_SPEF) $(A1_DELIVERED_SDC)_func.sdc $(A1_DELIVERED_SDC)_shift.sdc \
    $(call content,scripts/sdc_timing.tcl)
	mkdir -p $(A1_VIEW_CHECK)
	CORNER=$(call split,$*,2) NETLIST=$(A1_ROUTED_VIEW) SPEF=$(A1_SPEF) SDC=$(A1_DELIVERED_SDC)_$(call split,$*,1).sdc \
	  OUT=$@ FLOW_HOME=$(FLOW_HOME) $(TIMER) scripts/sdc_timing.tcl > $(A1_VIEW_CHECK)/delivered_$*.log 2>&1 \
	  || { rm -f $@; tail -3 $(A1_VIEW_CHECK)/delivered_$*.log; exit 1; }

$(A1_VIEW_CHECK)/reference_%.tsv: $(A1_FINAL_DEF) $(A1_SPEF) $(call content,$(SDC) scripts/sdc_timing.tcl)
	mkdir -p $(A1_VIEW_CHECK)
	CORNER=$(call split,$*,2) DEF=$(A1_FINAL_DEF) SPEF=$(A1_SPEF) SDC=$(MODE_SDC_$(call split,$*,1)) \
	  OUT=$@ FLOW_HOME=$(FLOW_HOME) openroad -exit scripts/sdc_timing.tcl > $(A1_VIEW_CHECK)/reference_$*.log 2>&1 \
	  || { rm -f $@; tail -3 $(A1_VIEW_CHECK)/reference_$*.log; exit 1; }

a1-check-views: $(A1_VIEW_TIMING) $(A1_MODELS) views/$(LEVEL).lef scripts/check_views.py doc/interface.rst
	$(CHECK_VIEWS) --timing $(A1_VIEW_CHECK) --def $(A1_FINAL_DEF) --lef views/$(LEVEL).lef \
	  --liberty SS=$(A1_VIEW)_ss.lib --liberty TT=$(A1_VIEW)_tt.lib --liberty FF=$(A1_VIEW)_ff.lib \
	  > $(A1_VIEW_CHECK)/check_views.log; \
	  status=$$?; grep -E "^(PASS|FAIL)|passed" $(A1_VIEW_CHECK)/check_views.log; exit $$status
endif

# A1 EQUIVALENCE
# The routed A1 netlist, spares and chains included, against the patched RTL.
A1_ROUTED_NETLIST := $(A1_RESULTS)/routed_equiv.v

$(A1_ROUTED_NETLIST): $(A1_ODB) $(call content,eco/equiv_netlist.tcl)
	ODB=$(A1_ODB) NETLIST=$@ $(LAYOUT_RUN) eco/equiv_netlist.tcl > $(A1_REPORTS)/netlist.log 2>&1

a1-equiv: $(A1_ROUTED_NETLIST) $(A1_NETLIST)
	$(EQUIVALENCE) $(A1_ROUTED_NETLIST) $(A1_SYNTH)/stages $(A1_DIR)/equiv $(WQ_DEPTH) $(A1_RTL)

# A1 TIMING AND LAYERS
# The flag paths and the bank-choice loop at SS, in A0 and in A1, with each one's extracted
# parasitics. The layer comparison passes where no base layer differs.
a1-timing: $(A1_FINAL_DEF)
	for variant in base $(A1_VARIANT); do \
	  ODB=$(FLOW_DIR)/results/asap7/rainwater_pb/$$variant/6_final.odb \
	  SPEF=$(FLOW_DIR)/results/asap7/rainwater_pb/$$variant/6_final.spef \
	  SDC=$(FUNC_SDC) FLOW_HOME=$(FLOW_HOME) \
	    $(LAYOUT_RUN) eco/flag_timing.tcl > $(A1_REPORTS)/flag_timing_$$variant.log 2>&1 \
	    || { tail -5 $(A1_REPORTS)/flag_timing_$$variant.log; exit 1; }; \
	  grep -E "^(FLAG|LOOP)" $(A1_REPORTS)/flag_timing_$$variant.log | sed "s/^/$$variant: /"; \
	done

a1-compare: $(A1_LAYERS)
	cat $<
	grep -q " 0 base layers differ" $<

# A1 SIGN-OFF, FUNCTIONAL
a1-function: $(A1_STAMP)
	signoff run signoff/rainwater_pb_a1.toml -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/a1_function

a1: a1-function a1-equiv a1-timing a1-compare

# A1 FULL-FLAG TEST
# The patched test on the patched RTL and model, where a full bank leaves the read set.
a1-full-flag: $(A1_STAMP)
a1-full-flag: FULL_FLAG_SOURCE = $(A1_SOURCE)
a1-full-flag: FULL_FLAG_RTL = $(A1_RTL)
a1-full-flag: FULL_FLAG_LOG = $(A1_DIR)/sim/full_flag.log

# A1 SIGN-OFF
# The whole sign-off run of the A1 layout against its own configuration, whose frozen table
# holds it to routed A0 and whose rebuilt table compares A0's committed abstract and A1's models,
# then the ECO's proof, timing and layer comparison, the two netlist tests on the A1 netlist and the
# check of its delivered timing.
A1_SIM_DIR := $(A1_DIR)/sim

a1-netlist-tests: $(A1_FINAL_GDS) $(CELL_MODELS)
	mkdir -p $(A1_SIM_DIR)
	$(MAKE) -k scan xprop FINAL_NETLIST=$(A1_RESULTS)/6_final.v SIM_DIR=$(A1_SIM_DIR) CELL_MODELS=$(CELL_MODELS)

a1-signoff: $(A1_FINAL_GDS) $(A1_NETLIST) $(A1_STAMP) $(A1_VIEW_FILES) $(REBUILT_VIEWS)
	status=0; \
	signoff run signoff/rainwater_pb_a1.toml -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/a1 || status=1; \
	$(MAKE) -k a1-equiv a1-timing a1-compare a1-netlist-tests a1-full-flag a1-sram-gate a1-read-set a1-chains a1-check-views \
	  a1-layout-checks a1-reset-write a1-power-up a1-reset-crossings \
	  || status=1; \
	exit $$status

# A1'S OWN CHECKS OF ITS FINAL LAYOUT
# The rules and scripts that judge every other level's final layout, on A1's final DEF and
# extracted parasitics with A0's settings and functional constraints: pin edges and layers,
# signal layers, reserved M7 tracks, chains and spares (check-final), the SLVT share
# (check-cells), and skew, insertion, gating enables and flag paths at SS and FF (check-timing).
# The level's other own checks have A1 forms, named here, but the floorplan check, which
# cannot apply to a respin with no placement of its own.
A1_CHECKS := $(A1_REPORTS)/checks

.PHONY: a1-layout-checks a1-track-faults

a1-layout-checks: $(A1_FINAL_DEF) $(A1_SPEF)
	@echo "NOTE check-floorplan: not run on A1, which has no placement of its own; its cells and their places are A0's, judged by A0's check-floorplan and held equal by A1's frozen table"
	@echo "NOTE scan, xprop, check-views, full-flag, check-chains, sram-gate, read-set, reset-write, power-up, reset-crossings: run on A1 as a1-netlist-tests, a1-check-views, a1-full-flag, a1-chains, a1-sram-gate, a1-read-set, a1-reset-write, a1-power-up and a1-reset-crossings"
	$(MAKE) -k check-final check-cells check-timing CHECK_DEF=$(A1_FINAL_DEF) CHECK_SPEF=$(A1_SPEF) CHECK_DIR=$(A1_CHECKS)

# The SRAM gate, read-set, reset-write and power-up tests and the reset-crossing check on A1's
# patched RTL, the read-set test with the late changes as revision B runs it.
.PHONY: a1-sram-gate a1-read-set a1-reset-write a1-power-up a1-reset-crossings

a1-sram-gate: $(A1_STAMP)
	$(MAKE) sram-gate SRAM_GATE_RTL="$(A1_RTL)" SRAM_GATE_LOG=$(A1_SIM_DIR)/sram_gate.log

a1-read-set: $(A1_STAMP)
	$(MAKE) read-set READ_SET_RTL="$(A1_RTL)" READ_SET_LOG=$(A1_SIM_DIR)/read_set.log READ_SET_DEFINES=+define+LATE_CHANGES

a1-reset-write: $(A1_STAMP)
	$(MAKE) reset-write RESET_WRITE_RTL="$(A1_RTL)" RESET_WRITE_LOG=$(A1_SIM_DIR)/reset_write.log

a1-power-up: $(A1_STAMP)
	$(MAKE) power-up POWER_UP_RTL="$(A1_RTL)" POWER_UP_DIR=$(A1_SIM_DIR)/power_up

a1-reset-crossings: $(A1_STAMP)
	$(MAKE) reset-crossings RESET_CROSSINGS_RTL="$(A1_RTL)" RESET_CROSSINGS_DIR=$(A1_SIM_DIR)/reset_crossings

# A copy of A1's final DEF with one signal net's M7 segment moved onto the nearest reserved
# track, which check-final must fail on that rule.
A1_TRACK_FAULT := $(A1_CHECKS)/faults/reserved_track.def

a1-track-faults: $(A1_FINAL_DEF) scripts/track_fault.py
	mkdir -p $(dir $(A1_TRACK_FAULT))
	python3 scripts/track_fault.py $(A1_FINAL_DEF) $(A1_TRACK_FAULT)
	if $(MAKE) -s check-final CHECK_DEF=$(A1_TRACK_FAULT) CHECK_DIR=$(dir $(A1_TRACK_FAULT)) > /dev/null; then \
	  echo "reserved track: not caught"; exit 1; \
	fi; \
	grep "^FAIL" $(dir $(A1_TRACK_FAULT))check_final.log; \
	[ "$$(grep -c "^FAIL" $(dir $(A1_TRACK_FAULT))check_final.log)" = 1 ] \
	  && grep -q "^FAIL reserved tracks, signals: " $(dir $(A1_TRACK_FAULT))check_final.log \
	  || { echo "reserved track: failed on another rule"; exit 1; }; \
	echo "reserved track: caught"

