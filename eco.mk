# RELEASE 1.1
# The functional change of release 1.1 is an ECO on the routed database of
# release 1.0. The RTL, model, case and testbench changes are a patch that is
# applied to a copy in the build folder, so that the release 1.0 sources stay
# as they are and `make signoff` still rebuilds the 1.0 database.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/wdf_1_1.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/syn
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/wdf.v
ECO_WORK := $(ECO_DIR)/layout
ECO_FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/wdf/eco
ECO_FINAL_ODB := $(ECO_FLOW_RESULTS)/6_final.odb
ECO_FINAL_GDS := $(ECO_FLOW_RESULTS)/6_final.gds
ECO_FINAL_NETLIST := $(ECO_FLOW_RESULTS)/6_final.v
ECO_FINAL_DEF := $(ECO_DIR)/final/wdf.def
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_CONFIG := signoff/wdf_eco.toml

include eco/function.mk
include eco/layout.mk
