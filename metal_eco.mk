# RELEASE 1.3
# A functional change made in the metal and via layers alone: spare cells of
# the routed, filled release 1.2 layout are connected into the netlist, and
# only their nets are routed again. The RTL, model, case and testbench
# changes are a patch that is applied to a copy after the patch of release
# 1.1, so that the sources of releases 1.0, 1.1 and 1.2 stay as they are.
METAL_ECO_DIR := $(BUILD)/metal_eco
METAL_ECO_SRC := $(METAL_ECO_DIR)/src
METAL_ECO_PATCH := eco/wdf_1_3.patch
METAL_ECO_DESIGN := $(METAL_ECO_DIR)/design.json
METAL_ECO_RTL_FILES = $(addprefix $(METAL_ECO_SRC)/,$(RTL_FILES))
METAL_ECO_SYNTH_DIR := $(METAL_ECO_DIR)/syn
METAL_ECO_SYNTH_NETLIST := $(METAL_ECO_SYNTH_DIR)/wdf.v
METAL_ECO_WORK := $(METAL_ECO_DIR)/layout
METAL_ECO_REPORTS := $(METAL_ECO_DIR)/reports
METAL_ECO_LOGS := $(METAL_ECO_DIR)/logs
METAL_ECO_TIMES := $(METAL_ECO_DIR)/times
METAL_ECO_FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/wdf/metal_eco
METAL_ECO_START_ODB := $(TAPEOUT_FINAL_ODB)
METAL_ECO_START_DEF := $(TAPEOUT_FINAL_DEF)
METAL_ECO_FILL_ODB := $(METAL_ECO_FLOW_RESULTS)/6_1_fill.odb
METAL_ECO_FILL_SDC := $(METAL_ECO_FLOW_RESULTS)/6_1_fill.sdc
METAL_ECO_FINAL_ODB := $(METAL_ECO_FLOW_RESULTS)/6_final.odb
METAL_ECO_FINAL_GDS := $(METAL_ECO_FLOW_RESULTS)/6_final.gds
METAL_ECO_FINAL_NETLIST := $(METAL_ECO_FLOW_RESULTS)/6_final.v
METAL_ECO_FINAL_DEF := $(METAL_ECO_DIR)/final/wdf.def
METAL_ECO_VIEWS_DIR := $(METAL_ECO_DIR)/views
METAL_ECO_SPARE_LIST := $(METAL_ECO_DIR)/spares.txt
METAL_ECO_CONFIG := signoff/wdf_metal_eco.toml
METAL_ECO_DENSITY_CONFIG := signoff/wdf_metal_eco_density.toml
METAL_ECO_TIME = /usr/bin/time -f %e -o $(METAL_ECO_TIMES)

include metal_eco/function.mk
include metal_eco/layout.mk
include metal_eco/checks.mk
include metal_eco/fill_timing.mk
