# SYNTHESIS
GATESYN ?= gatesyn
SYNTH = $(GATESYN) tools/synth.tcl
SYNTH_VERSION := $(shell $(GATESYN) --version 2>/dev/null)

# PLACE AND ROUTE
# The stock flow runs on the router through the OpenROAD command line.
LAYPNR ?= $(shell command -v laypnr)
export OPENROAD_EXE := $(LAYPNR)
PNR = $(LAYPNR)
PNR_VERSION := $(shell $(LAYPNR) -version 2>/dev/null)

# Settings of the router's timer in the session that writes the timing
# models, so that a model is timed as sign-off times the netlist.
VIEW_TIMER_SETTINGS := tools/views_timer.tcl

# EQUIVALENCE
EQCHECK ?= eqcheck
EQUIV_JOB := tools/eqcheck_job.sh
EQUIV = bash $(EQUIV_JOB)
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# ECO COMPARISON
# The 1.0 and 1.1 netlists are compared register by register; the changed
# registers are the ECO's starting points.
ECO_DIFF = bash tools/eco_diff.sh

# SIMULATION
POPPY ?= poppy
SIM_VERSION := $(shell $(POPPY) --version 2>/dev/null)

# SCAN SHIFT
SCAN_SIM = env POPPY=$(POPPY) bash tools/scan_sim.sh

# RESET CHECK
# The four-state reset check runs in the simulator's four-state mode.
XCHECK = POPPY=$(POPPY) bash tools/reset_xcheck.sh

TOOL_VERSIONS = $(SYNTH_VERSION) / $(PNR_VERSION) / $(EQUIV_VERSION) / $(SIM_VERSION)
TOOL_COMMANDS := gatesyn laypnr eqcheck poppy

# The equivalence stage also answers to the checker's own name.
.PHONY: eqcheck
eqcheck: equiv
