# METAL-ONLY ECO
# Spares of the routed, filled release 1.2 database are connected into the
# netlist by patch.tcl. The changed nets are then routed in a scratch session
# read from the DEF, in which every other net is held as special wiring, on
# Metal2 to Metal4 only, and their wiring is spliced into the patched DEF.
# Fill on Metal1 to Metal4 is taken out around the changed nets and drawn
# again there. The tapped nets are then mended where a tap came too close to
# its own net. Each step keeps its own result, so a change to one step's
# script redoes only that step and the ones after it.
METAL_ECO_PATCHED_DEF := $(METAL_ECO_WORK)/1_patched.def
METAL_ECO_NETS := $(METAL_ECO_REPORTS)/nets.tcl
METAL_ECO_ROUTED_DEF := $(METAL_ECO_WORK)/2_routed.def
METAL_ECO_SPLICED_DEF := $(METAL_ECO_WORK)/3_spliced.def
METAL_ECO_REPAIRED_DEF := $(METAL_ECO_WORK)/4_repaired.def
METAL_ECO_MENDED_DEF := $(METAL_ECO_WORK)/5_mended.def
METAL_ECO_FILL_RULES := $(METAL_ECO_DIR)/fill.json
METAL_ECO_MASKS := $(METAL_ECO_DIR)/masks.txt
METAL_ECO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(ECO_SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(cell).lef)
METAL_ECO_ENV = NUM_CORES=$(NUM_CORES) METAL_ECO_REPORTS=$(METAL_ECO_REPORTS) METAL_ECO_LEFS="$(METAL_ECO_LEFS)"

METAL_ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=metal_eco \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(METAL_ECO_SYNTH_NETLIST) NUM_CORES=$(NUM_CORES)

.PHONY: metal-eco-layout metal-eco-patch metal-eco-route metal-eco-masks

metal-eco-layout: $(METAL_ECO_FINAL_DEF) $(METAL_ECO_MASKS)

# NETLIST EDIT
metal-eco-patch: $(METAL_ECO_PATCHED_DEF)

$(STAMPS)/metal-eco-patch: $(TAPEOUT_FINAL_ODB) FORCE
	$(call record_inputs,$(TAPEOUT_FINAL_ODB) metal_eco/patch.tcl tools/tools.mk,$(PNR_VERSION))

$(METAL_ECO_PATCHED_DEF) $(METAL_ECO_NETS) &: $(STAMPS)/metal-eco-patch
	@mkdir -p $(METAL_ECO_WORK) $(METAL_ECO_REPORTS) $(METAL_ECO_LOGS) $(METAL_ECO_TIMES)
	rm -f $(METAL_ECO_PATCHED_DEF) $(METAL_ECO_NETS)
	$(METAL_ECO_ENV) METAL_ECO_IN_ODB=$(TAPEOUT_FINAL_ODB) METAL_ECO_PATCHED_DEF=$(METAL_ECO_PATCHED_DEF) \
	  $(METAL_ECO_TIME)/1_patch $(PNR) -exit metal_eco/patch.tcl 2>&1 | tee $(METAL_ECO_LOGS)/1_patch.log
	cat $(METAL_ECO_REPORTS)/patch.txt

# ROUTE IN A SCRATCH SESSION
# The fill rules of release 1.2 are kept for Metal1 to Metal4 only.
metal-eco-route: $(METAL_ECO_ROUTED_DEF)

$(METAL_ECO_FILL_RULES): $(TAPEOUT_FILL_RULES) metal_eco/fill_rules.py
	@mkdir -p $(@D)
	python3 metal_eco/fill_rules.py --rules $(TAPEOUT_FILL_RULES) --layers Metal1 Metal2 Metal3 Metal4 --out $@

$(STAMPS)/metal-eco-route: $(METAL_ECO_PATCHED_DEF) $(METAL_ECO_FILL_RULES) FORCE
	$(call record_inputs,$(METAL_ECO_PATCHED_DEF) $(METAL_ECO_NETS) $(METAL_ECO_FILL_RULES) metal_eco/route.tcl \
	  metal_eco/route.py tools/tools.mk,$(PNR_VERSION) $(NUM_CORES))

$(METAL_ECO_ROUTED_DEF): $(STAMPS)/metal-eco-route
	rm -f $@
	$(METAL_ECO_ENV) METAL_ECO_PATCHED_DEF=$(METAL_ECO_PATCHED_DEF) METAL_ECO_FILL_RULES=$(METAL_ECO_FILL_RULES) \
	  METAL_ECO_ROUTED_DEF=$@ $(METAL_ECO_TIME)/2_route \
	  python3 metal_eco/route.py --pnr "$(PNR)" --script metal_eco/route.tcl --reports $(METAL_ECO_REPORTS) \
	  2>&1 | tee $(METAL_ECO_LOGS)/2_route.log

# SPLICE AND CHECK
$(METAL_ECO_SPLICED_DEF): $(METAL_ECO_ROUTED_DEF) metal_eco/splice.py
	python3 metal_eco/splice.py --patched $(METAL_ECO_PATCHED_DEF) --routed $(METAL_ECO_ROUTED_DEF) \
	  --nets $(METAL_ECO_REPORTS)/routed_nets.txt --fill-removed $(METAL_ECO_REPORTS)/fill_removed.txt \
	  --fill-added $(METAL_ECO_REPORTS)/fill_added.txt --out $@ | tee $(METAL_ECO_LOGS)/3_splice.log

# The tapped nets, joined with their taps, are checked and mended by the
# router with every other net held, and spliced in again.
$(STAMPS)/metal-eco-repair: $(METAL_ECO_SPLICED_DEF) FORCE
	$(call record_inputs,$(METAL_ECO_SPLICED_DEF) metal_eco/repair.tcl tools/tools.mk,$(PNR_VERSION) $(NUM_CORES))

$(METAL_ECO_REPAIRED_DEF): $(STAMPS)/metal-eco-repair
	rm -f $@
	$(METAL_ECO_ENV) METAL_ECO_SPLICED_DEF=$(METAL_ECO_SPLICED_DEF) METAL_ECO_REPAIRED_DEF=$@ \
	  $(METAL_ECO_TIME)/3_repair $(PNR) -exit metal_eco/repair.tcl 2>&1 | tee $(METAL_ECO_LOGS)/3_repair.log

$(METAL_ECO_MENDED_DEF): $(METAL_ECO_REPAIRED_DEF) metal_eco/splice.py
	: > $(METAL_ECO_REPORTS)/no_fill.txt
	python3 metal_eco/splice.py --patched $(METAL_ECO_SPLICED_DEF) --routed $(METAL_ECO_REPAIRED_DEF) \
	  --nets $(METAL_ECO_REPORTS)/repaired_nets.txt --fill-removed $(METAL_ECO_REPORTS)/no_fill.txt \
	  --fill-added $(METAL_ECO_REPORTS)/no_fill.txt --out $@ | tee $(METAL_ECO_LOGS)/3_mend.log

$(STAMPS)/metal-eco-finish: $(METAL_ECO_MENDED_DEF) FORCE
	$(call record_inputs,$(METAL_ECO_MENDED_DEF) $(TAPEOUT_FILL_SDC) metal_eco/finish.tcl metal_eco/wiring.py tools/tools.mk,$(PNR_VERSION))

$(METAL_ECO_FILL_ODB) $(METAL_ECO_FILL_SDC) &: $(STAMPS)/metal-eco-finish
	@mkdir -p $(METAL_ECO_FLOW_RESULTS)
	rm -f $(METAL_ECO_FILL_ODB) $(METAL_ECO_FILL_SDC)
	$(METAL_ECO_ENV) METAL_ECO_SPLICED_DEF=$(METAL_ECO_MENDED_DEF) METAL_ECO_FILL_ODB=$(METAL_ECO_FILL_ODB) \
	  $(METAL_ECO_TIME)/4_finish $(PNR) -exit metal_eco/finish.tcl 2>&1 | tee $(METAL_ECO_LOGS)/4_finish.log
	python3 metal_eco/wiring.py --log $(METAL_ECO_LOGS)/4_finish.log --nets $(METAL_ECO_REPORTS)/routed_nets.txt
	python3 metal_eco/wiring.py --log $(METAL_ECO_LOGS)/4_finish.log --nets $(METAL_ECO_REPORTS)/routed_nets.txt \
	  --self-test $(METAL_ECO_DIR)/wiring-self-test
	cp $(TAPEOUT_FILL_SDC) $(METAL_ECO_FILL_SDC)

# FINAL REPORT AND STREAM
$(STAMPS)/metal-eco-final: $(METAL_ECO_FILL_ODB) FORCE
	$(call record_inputs,$(METAL_ECO_FILL_ODB) $(METAL_ECO_FILL_SDC) $(FLOW_FILES) tools/tools.mk,$(PNR_VERSION))

$(METAL_ECO_FINAL_ODB) $(METAL_ECO_FINAL_GDS) $(METAL_ECO_FINAL_NETLIST) $(METAL_ECO_FLOW_RESULTS)/6_final.sdc &: $(STAMPS)/metal-eco-final
	rm -f $(METAL_ECO_FLOW_RESULTS)/6_[!1]*
	$(METAL_ECO_TIME)/5_final $(METAL_ECO_ORFS) do-6_report do-gds
	cp $(METAL_ECO_FILL_SDC) $(METAL_ECO_FLOW_RESULTS)/6_final.sdc

$(METAL_ECO_FINAL_DEF): $(METAL_ECO_FINAL_ODB)
	@mkdir -p $(@D)
	FINAL_ODB=$(METAL_ECO_FINAL_ODB) FINAL_DEF=$@ $(PNR) -exit flow/final_def.tcl

# MASK COUNT
# The ECO's own count of the shapes that each mask gained and lost against
# release 1.2. It fails if a cell, a pin, the grid or any wire, via or fill
# shape on Metal5, TopMetal1 and their vias differs.
metal-eco-masks: $(METAL_ECO_MASKS)

$(METAL_ECO_MASKS): $(METAL_ECO_FINAL_DEF) $(TAPEOUT_FINAL_DEF) metal_eco/masks.py
	python3 metal_eco/masks.py --before $(TAPEOUT_FINAL_DEF) --after $(METAL_ECO_FINAL_DEF) --out $@
	python3 metal_eco/masks.py --self-test --before $(TAPEOUT_FINAL_DEF) --work $(METAL_ECO_DIR)/masks-self-test
