# SYNTHESIS
# gatesyn runs tools/synth.tcl; its settings come from the environment.
SYNTHESIZE = SYNTH_DIR=$(SYNTH_DIR) WQ_DEPTH=$(WQ_DEPTH) THREADS=$(THREADS) FLOW_HOME=$(FLOW_HOME) \
  RTL_FILES="$(RTL)" gatesyn $(PROJECT)/tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1

# LAYOUT
# The stock flow runs every OpenROAD step in laypnr.
LAYOUT_TOOL = OPENROAD_EXE=/usr/local/bin/laypnr

# EQUIVALENCE
EQUIVALENCE = eqcheck
