# RELEASE 1.2
# Tape-out preparation of the routed release 1.1 layout: spare cells for
# metal-only changes, then metal fill, then the stock final report and GDS
# of a flow variant of its own. The function is that of release 1.1, so the
# netlist that sign-off compares with is the release 1.1 synthesis.
TAPEOUT_DIR := $(BUILD)/tapeout
TAPEOUT_WORK := $(TAPEOUT_DIR)/layout
TAPEOUT_REPORTS := $(TAPEOUT_DIR)/reports
TAPEOUT_LOGS := $(TAPEOUT_DIR)/logs
TAPEOUT_TIMES := $(TAPEOUT_DIR)/times
TAPEOUT_FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/wdf/tapeout
TAPEOUT_START_ODB := $(ECO_FINAL_ODB)
TAPEOUT_START_DEF := $(ECO_FINAL_DEF)
TAPEOUT_SPARES_ODB := $(TAPEOUT_WORK)/1_spares.odb
TAPEOUT_FILL_ODB := $(TAPEOUT_FLOW_RESULTS)/6_1_fill.odb
TAPEOUT_FILL_SDC := $(TAPEOUT_FLOW_RESULTS)/6_1_fill.sdc
TAPEOUT_FINAL_ODB := $(TAPEOUT_FLOW_RESULTS)/6_final.odb
TAPEOUT_FINAL_GDS := $(TAPEOUT_FLOW_RESULTS)/6_final.gds
TAPEOUT_FINAL_NETLIST := $(TAPEOUT_FLOW_RESULTS)/6_final.v
TAPEOUT_FINAL_DEF := $(TAPEOUT_DIR)/final/wdf.def
TAPEOUT_VIEWS_DIR := $(TAPEOUT_DIR)/views
TAPEOUT_CONFIG := signoff/wdf_tapeout.toml
TAPEOUT_TIME = /usr/bin/time -f %e -o $(TAPEOUT_TIMES)

TAPEOUT_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=tapeout \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_SYNTH_NETLIST) NUM_CORES=$(NUM_CORES)

include tapeout/spares.mk
include tapeout/fill.mk

# FINAL REPORT AND STREAM
.PHONY: tapeout-layout

tapeout-layout: $(TAPEOUT_FINAL_DEF)

$(STAMPS)/tapeout-final: $(TAPEOUT_FILL_ODB) FORCE
	$(call record_inputs,$(TAPEOUT_FILL_ODB) $(TAPEOUT_FILL_SDC) $(FLOW_FILES) tools/tools.mk,$(PNR_VERSION))

$(TAPEOUT_FINAL_ODB) $(TAPEOUT_FINAL_GDS) $(TAPEOUT_FINAL_NETLIST) $(TAPEOUT_FLOW_RESULTS)/6_final.sdc &: $(STAMPS)/tapeout-final
	@mkdir -p $(TAPEOUT_TIMES)
	rm -f $(TAPEOUT_FLOW_RESULTS)/6_[!1]*
	$(TAPEOUT_TIME)/final $(TAPEOUT_ORFS) do-6_report do-gds
	cp $(TAPEOUT_FILL_SDC) $(TAPEOUT_FLOW_RESULTS)/6_final.sdc

$(TAPEOUT_FINAL_DEF): $(TAPEOUT_FINAL_ODB)
	@mkdir -p $(@D)
	FINAL_ODB=$(TAPEOUT_FINAL_ODB) FINAL_DEF=$@ $(PNR) -exit flow/final_def.tcl
