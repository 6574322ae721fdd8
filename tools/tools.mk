# Tool commands for the Woldgate-TAP make flow

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_VERSION = gatesyn --version
PNR_VERSION = laypnr --version

# Synthesis: tools/synth.tcl OUT_DIR SYMBOLS_PER_CYCLE RTL..
synth_run = gatesyn tools/synth.tcl $(1) $(SYMBOLS_PER_CYCLE) $(RTL_FILES) > $(2) 2>&1

# Layout stage: flow/STAGE.tcl
pnr_run = laypnr -exit -no_splash -threads $(FLOW_THREADS) -log $(2) $(1) > /dev/null 2>&1

# Equivalence of the final netlist against the RTL
equiv_run = tools/eqcheck_run.sh $(1)
