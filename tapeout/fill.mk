# METAL FILL
# Decap cells take the place of filler cells where routed Metal1 leaves room,
# and Metal1 to Metal5 and TopMetal1 are then filled. The fill rule file is
# written at run time from the platform's and the kit's rule values, without
# TopMetal2, which belongs to the chip above the block.
TAPEOUT_FILL_RULES := $(TAPEOUT_DIR)/fill.json
PLATFORM_FILL_RULES := $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
KIT_RULE_VALUES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

.PHONY: tapeout-fill

tapeout-fill: $(TAPEOUT_FILL_ODB)

$(TAPEOUT_FILL_RULES): $(PLATFORM_FILL_RULES) $(KIT_RULE_VALUES) tapeout/fill_rules.py
	@mkdir -p $(@D)
	python3 tapeout/fill_rules.py --platform $(PLATFORM_FILL_RULES) --kit $(KIT_RULE_VALUES) --out $@

$(STAMPS)/tapeout-fill: $(TAPEOUT_SPARES_ODB) $(TAPEOUT_FILL_RULES) FORCE
	$(call record_inputs,$(TAPEOUT_SPARES_ODB) $(TAPEOUT_FILL_RULES) $(ECO_FLOW_RESULTS)/6_final.sdc \
	  tapeout/fill.tcl flow/config.mk tools/tools.mk,$(PNR_VERSION))

$(TAPEOUT_FILL_ODB) $(TAPEOUT_FILL_SDC) &: $(STAMPS)/tapeout-fill
	@mkdir -p $(TAPEOUT_FLOW_RESULTS) $(TAPEOUT_LOGS) $(TAPEOUT_REPORTS) $(TAPEOUT_TIMES)
	rm -f $(TAPEOUT_FILL_ODB) $(TAPEOUT_FILL_SDC)
	NUM_CORES=$(NUM_CORES) FILL_CELLS="$(call flow_setting,FILL_CELLS)" TAPEOUT_IN_ODB=$(TAPEOUT_SPARES_ODB) TAPEOUT_FILL_RULES=$(TAPEOUT_FILL_RULES) \
	  TAPEOUT_REPORTS=$(TAPEOUT_REPORTS) TAPEOUT_FILL_ODB=$(TAPEOUT_FILL_ODB) \
	  $(TAPEOUT_TIME)/fill $(PNR) -exit tapeout/fill.tcl 2>&1 | tee $(TAPEOUT_LOGS)/fill.log
	cp $(ECO_FLOW_RESULTS)/6_final.sdc $(TAPEOUT_FILL_SDC)
