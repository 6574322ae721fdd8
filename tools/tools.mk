# Tool commands for the Woldgate-TAP make flow

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

SYNTH_VERSION = gatesyn --version
PNR_VERSION = laypnr --version
SIM_VERSION = poppy --version
EQUIV_VERSION = eqcheck --version

# Synthesis: tools/synth.tcl OUT_DIR SYMBOLS_PER_CYCLE RTL..
synth_run = gatesyn tools/synth.tcl $(1) $(SYMBOLS_PER_CYCLE) $(RTL_FILES) > $(2) 2>&1

# Layout stage: flow/STAGE.tcl
pnr_run = laypnr -exit -no_splash -threads $(FLOW_THREADS) -log $(2) $(1) > /dev/null 2>&1

# Equivalence of the final netlist against the RTL
equiv_run = RTL_FILES="$(RTL_FILES)" tools/eqcheck_run.sh $(1)

# Simulation: tools/sim_run.sh TOP FILELIST LOG
SIM_RUN = tools/sim_run.sh

# Netlist of a saved layout stage
stage_netlist_run = STAGE_DB=$(1) NETLIST=$(2) laypnr -exit -no_splash -threads $(FLOW_THREADS) -log $(3) scripts/stage_netlist.tcl > /dev/null 2>&1
