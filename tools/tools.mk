# Tool commands for the flow

TOOLS_DIR ?= tools

# Thread counts
SYNTH_THREADS ?= 4
PNR_THREADS ?= 4
VIEW_THREADS ?= 2
SIM_THREADS ?= 4
EQUIV_THREADS ?= 4
TIMER_THREADS ?= 4

# Synthesis: $(call synthesize,log)
# The script takes its settings from SYNTH_* in the environment. The summary
# notes of the log are shown, and its tail when the run fails.
export SYNTH_THREADS
synthesize = gatesyn $(TOOLS_DIR)/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }; \
    grep -E "FLOW-04[0-6]|^cells|^area|^worst slack" $(1) || true

# Layout Tcl: $(call run_layout,script,log)
export LAYOUT_HOOKS := $(abspath $(TOOLS_DIR)/layout_hooks.tcl)
export TOP_HOOKS := $(abspath $(TOOLS_DIR)/top_hooks.tcl)
run_layout = laypnr -threads $(PNR_THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null \
    || { tail -20 $(2); exit 1; }

# Pictures and reading back DEF: $(call run_viewer,script,log)
run_viewer = QT_QPA_PLATFORM=offscreen openroad -threads $(VIEW_THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null

# Pictures with selections, which need the viewer's window: $(call run_viewer_window,script,log)
run_viewer_window = QT_QPA_PLATFORM=offscreen openroad -gui -threads $(VIEW_THREADS) -no_splash -no_init -exit -log $(2) $(1) > /dev/null 2>&1

# Standalone timing from netlist, parasitics and SDC: $(call run_timer,script,log)
# OpenSTA stands in for laypnr here, since laypnr counts an output delay's
# reference pin at its early clock arrival on the capture side, where the
# sign-off's timer takes the late one.
run_timer = sta -threads $(TIMER_THREADS) -no_init -no_splash -exit $(1) > $(2) 2>&1

# Simulation: $(call simulate,file list,top,seed)
simulate = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) -f $(1) --top $(2) --seed $(3)

# Equivalence: $(call prove,job file)
prove = eqcheck --config $(1)

# Netlist simulation with the kit's cell models: $(call simulate_netlist,file list,top,seed)
# The models' timing paths and checks stay off, since the netlists carry no delays.
simulate_netlist = poppy sim -nospecify -f $(1) --top $(2) --seed $(3)
