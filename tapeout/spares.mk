# SPARE CELLS
# Spare clusters are placed into the gaps of the routed release 1.1 layout
# with every cell locked, their inputs are tied low, and only their tie nets
# are routed. The list of spares for the hand-off is written from the final
# DEF.
TAPEOUT_PLACED_ODB := $(TAPEOUT_WORK)/0_spares_placed.odb
TAPEOUT_SPARE_ENV = NUM_CORES=$(NUM_CORES) TAPEOUT_REPORTS=$(TAPEOUT_REPORTS) TAPEOUT_FLOW_DIR=flow \
  FILL_CELLS="$(call flow_setting,FILL_CELLS)" MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) \
  MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER)

.PHONY: tapeout-spares tapeout-spare-check

tapeout-spares: $(TAPEOUT_SPARES_ODB)

$(STAMPS)/tapeout-spares-place: $(TAPEOUT_START_ODB) FORCE
	$(call record_inputs,$(TAPEOUT_START_ODB) tapeout/spares.tcl tools/tools.mk,$(PNR_VERSION))

$(TAPEOUT_PLACED_ODB): $(STAMPS)/tapeout-spares-place
	@mkdir -p $(TAPEOUT_WORK) $(TAPEOUT_LOGS) $(TAPEOUT_REPORTS) $(TAPEOUT_TIMES)
	rm -f $@
	$(TAPEOUT_SPARE_ENV) TAPEOUT_IN_ODB=$(TAPEOUT_START_ODB) TAPEOUT_PLACED_ODB=$@ \
	  $(TAPEOUT_TIME)/spares_place $(PNR) -exit tapeout/spares.tcl 2>&1 | tee $(TAPEOUT_LOGS)/spares_place.log

$(STAMPS)/tapeout-spares-route: $(TAPEOUT_PLACED_ODB) FORCE
	$(call record_inputs,$(TAPEOUT_PLACED_ODB) tapeout/spare_route.tcl flow/fastroute.tcl flow/config.mk tools/tools.mk,$(PNR_VERSION) $(NUM_CORES))

$(TAPEOUT_SPARES_ODB): $(STAMPS)/tapeout-spares-route
	rm -f $@
	$(TAPEOUT_SPARE_ENV) TAPEOUT_PLACED_ODB=$(TAPEOUT_PLACED_ODB) TAPEOUT_SPARES_ODB=$@ \
	  $(TAPEOUT_TIME)/spares_route $(PNR) -exit tapeout/spare_route.tcl 2>&1 | tee $(TAPEOUT_LOGS)/spares_route.log

# The check measures the plan's promises on the final DEF, and its self-test
# removes one cluster from a copy and must fail.
$(TAPEOUT_SPARE_LIST): $(TAPEOUT_FINAL_DEF) tapeout/check_spares.py
	python3 tapeout/check_spares.py --def $(TAPEOUT_FINAL_DEF) --write-list $@

tapeout-spare-check: $(TAPEOUT_FINAL_DEF)
	python3 tapeout/check_spares.py --def $(TAPEOUT_FINAL_DEF)
	python3 tapeout/check_spares.py --def $(TAPEOUT_FINAL_DEF) --self-test --work $(TAPEOUT_DIR)/spare-check-self-test
