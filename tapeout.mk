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
TAPEOUT_DENSITY_CONFIG := signoff/wdf_tapeout_density.toml
TAPEOUT_SPARE_LIST := $(TAPEOUT_DIR)/spares.txt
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

# HAND-OFF VIEWS
# The views of release 1.2 are those of release 1.1 plus the list of spare
# cells with their places.
.PHONY: tapeout-views tapeout-view-checks

tapeout-views: $(TAPEOUT_FINAL_DEF) $(TAPEOUT_SPARE_LIST)
	$(call hand_off_views,$(TAPEOUT_FLOW_RESULTS),$(TAPEOUT_FINAL_DEF),$(TAPEOUT_VIEWS_DIR))
	cp $(TAPEOUT_SPARE_LIST) $(TAPEOUT_VIEWS_DIR)/spares.txt

tapeout-view-checks: tapeout-views
	$(MAKE) --no-print-directory view-checks-only VIEWS_DIR=$(TAPEOUT_VIEWS_DIR) VIEW_DEF=$(TAPEOUT_FINAL_DEF) \
	  VIEW_CHECKS_DIR=$(TAPEOUT_DIR)/view-checks

# OWN CHECKS ON THE RELEASE 1.2 LAYOUT
# The scan chains and the slice plan are those of release 1.0, which neither
# the ECO nor the spares change.
.PHONY: tapeout-scan tapeout-xcheck tapeout-equiv tapeout-feed-check tapeout-targets

tapeout-scan: $(TAPEOUT_FINAL_DEF)
	python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --netlist $(TAPEOUT_FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt --work $(TAPEOUT_DIR)/scan
	python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --self-test --netlist $(TAPEOUT_FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt --work $(TAPEOUT_DIR)/scan-self-test

tapeout-xcheck: $(TAPEOUT_FINAL_DEF) $(ECO_DESIGN)
	$(XCHECK) --netlist $(TAPEOUT_FINAL_NETLIST) --sources $(ECO_SRC) --work $(TAPEOUT_DIR)/xcheck
	$(XCHECK) --self-test --netlist $(TAPEOUT_FINAL_NETLIST) --work $(TAPEOUT_DIR)/xcheck-self-test

tapeout-feed-check: $(TAPEOUT_FINAL_DEF)
	python3 scripts/feed_points.py --def $(TAPEOUT_FINAL_DEF) --check

tapeout-targets: $(TAPEOUT_FINAL_DEF)
	for script in $(CHECK_SCRIPTS); do LAYOUT_DEF=$(abspath $(TAPEOUT_FINAL_DEF)) RESULTS_DIR=$(FLOW_RESULTS) openroad -exit $$script; done

# The hand-off netlist, spares included, is proved equal to the patched RTL
# of release 1.1.
TAPEOUT_EQUIV_DIR := $(TAPEOUT_DIR)/equiv

tapeout-equiv: $(TAPEOUT_EQUIV_DIR)/passed

$(STAMPS)/tapeout-equiv: tapeout-views FORCE
	$(call record_inputs,$(TAPEOUT_VIEWS_DIR)/wdf.v $(ECO_RTL_FILES) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION))

$(TAPEOUT_EQUIV_DIR)/passed: $(STAMPS)/tapeout-equiv
	rm -f $@
	SYNTH_STAGES=$(CURDIR)/$(ECO_SYNTH_DIR)/stages $(EQUIV) $(TAPEOUT_VIEWS_DIR)/wdf.v $(TAPEOUT_EQUIV_DIR) \
	  $(ECO_RTL_FILES) 2>&1 | tee $(TAPEOUT_DIR)/equiv.log
	touch $@

# SIGN-OFF OF RELEASE 1.2
# The whole run includes the IHP deck's extra rules. The density rules run
# in a configuration of their own, because the deck's global TopMetal2 rule
# cannot pass on a block that leaves TopMetal2 to the chip.
.PHONY: tapeout tapeout-signoff tapeout-density tapeout-before tapeout-figures tapeout-figures-only tapeout-picture

tapeout: eco tapeout-view-checks tapeout-figures

tapeout-signoff: $(TAPEOUT_FINAL_DEF) $(TAPEOUT_FINAL_GDS) $(ECO_DESIGN) tapeout-scan tapeout-xcheck tapeout-equiv \
  tapeout-feed-check tapeout-targets tapeout-spare-check
	signoff run $(TAPEOUT_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-tapeout

tapeout-density: $(TAPEOUT_FINAL_DEF) $(TAPEOUT_FINAL_GDS) $(ECO_DESIGN)
	signoff run $(TAPEOUT_DENSITY_CONFIG) -j $(NUM_CORES) --only drc --out $(BUILD)/signoff-tapeout-density

# RELEASE 1.1 FOR COMPARISON
# The same decks on the release 1.1 stream: the extra rules with the main
# ones, and the density rules. Release 1.1 has no fill, so its density run
# fails by design; the figures step reads its report and density table and
# stops if either is missing.
TAPEOUT_BEFORE_VARS = -D layout=$(ECO_FINAL_DEF) -D stream=$(patsubst $(CURDIR)/%,%,$(ECO_FINAL_GDS))

tapeout-before: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_DESIGN)
	signoff run $(TAPEOUT_CONFIG) -j $(NUM_CORES) --only drc $(TAPEOUT_BEFORE_VARS) --out $(BUILD)/signoff-before-decks
	signoff run $(TAPEOUT_DENSITY_CONFIG) -j $(NUM_CORES) --only drc $(TAPEOUT_BEFORE_VARS) \
	  --out $(BUILD)/signoff-before-density || true

# FIGURES
TAPEOUT_FIGURES := $(TAPEOUT_DIR)/figures.txt

tapeout-figures: tapeout-signoff tapeout-density tapeout-before
	$(MAKE) --no-print-directory tapeout-figures-only

# The table alone, from the reports of earlier runs
tapeout-figures-only:
	python3 tapeout/figures.py --before $(BUILD)/signoff-eco --after $(BUILD)/signoff-tapeout \
	  --before-decks $(BUILD)/signoff-before-decks --before-density $(BUILD)/signoff-before-density \
	  --after-density $(BUILD)/signoff-tapeout-density --times $(TAPEOUT_TIMES) --out $(TAPEOUT_FIGURES)

# LAYOUT PICTURE
tapeout-picture: $(TAPEOUT_FINAL_DEF)
	LAYOUT_DEF=$(abspath $(TAPEOUT_FINAL_DEF)) LAYOUT_IMAGE=$(abspath $(TAPEOUT_DIR))/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl
	convert $(TAPEOUT_DIR)/layout_full.png -resize 1200x -colors 256 PNG8:$(TAPEOUT_DIR)/layout.png
