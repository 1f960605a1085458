# TAPE-OUT PREPARATION
# Spares, decap cells and metal fill as in release 1.2, on the grade's own
# routed layout after its timing ECO, then the stock final report and GDS of
# the flow variant tapeout in the grade's flow folder.
GRADE_TAPEOUT_DIR := $(GRADE_DIR)/tapeout
GRADE_TAPEOUT_RESULTS := $(GRADE_FLOW_WORK)/results/ihp-sg13g2/wdf/tapeout
GRADE_FILL_ODB := $(GRADE_TAPEOUT_RESULTS)/6_1_fill.odb
GRADE_FILL_SDC := $(GRADE_TAPEOUT_RESULTS)/6_1_fill.sdc
GRADE_FINAL_ODB := $(GRADE_TAPEOUT_RESULTS)/6_final.odb
GRADE_FINAL_GDS := $(GRADE_TAPEOUT_RESULTS)/6_final.gds
GRADE_FINAL_NETLIST := $(GRADE_TAPEOUT_RESULTS)/6_final.v
GRADE_FINAL_DEF := $(GRADE_TAPEOUT_DIR)/final/wdf.def
GRADE_SPARE_LIST := $(GRADE_TAPEOUT_DIR)/spares.txt
GRADE_PREPARE = $(MAKE) --no-print-directory -f grade_165/prepare.mk GRADE_DIR=$(GRADE_DIR) \
  GRADE_FLOW_RESULTS=$(GRADE_FLOW_RESULTS) TAPEOUT_FLOW_RESULTS=$(GRADE_TAPEOUT_RESULTS) \
  TAPEOUT_START_ODB=$(GRADE_ECO_ODB) NUM_CORES=$(NUM_CORES)

.PHONY: grade-165-fill grade-165-final

# The sub-make judges its own stages by their inputs, so it is always
# started, and the stamp below changes only when the fill database does.
grade-165-fill: $(GRADE_ECO_ODB)
	$(GRADE_PREPARE) tapeout-fill

$(STAMPS)/grade-165-final: grade-165-fill FORCE
	$(call record_inputs,$(GRADE_FILL_ODB) $(GRADE_FILL_SDC) $(GRADE_FILES) tools/tools.mk,$(PNR_VERSION))

grade-165-final: $(GRADE_FINAL_DEF)

$(GRADE_FINAL_ODB) $(GRADE_FINAL_GDS) $(GRADE_FINAL_NETLIST) $(GRADE_TAPEOUT_RESULTS)/6_final.sdc &: $(STAMPS)/grade-165-final
	rm -f $(GRADE_TAPEOUT_RESULTS)/6_[!1]*
	$(GRADE_TIME)/7_final $(GRADE_ORFS) FLOW_VARIANT=tapeout do-6_report do-gds
	cp $(GRADE_FILL_SDC) $(GRADE_TAPEOUT_RESULTS)/6_final.sdc

$(GRADE_FINAL_DEF): $(GRADE_FINAL_ODB)
	@mkdir -p $(@D)
	FINAL_ODB=$(GRADE_FINAL_ODB) FINAL_DEF=$@ $(PNR) -exit flow/final_def.tcl

grade-165-layout: $(GRADE_FINAL_DEF)
