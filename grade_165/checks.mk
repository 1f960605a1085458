# HAND-OFF VIEWS
# The views of the grade are written as those of release 1.2, with the
# grade's own scan chains and spare list. Its abstract must equal that of
# release 1.0 in outline, pin names, order, layers and shapes.
GRADE_VIEWS_DIR := $(GRADE_DIR)/views
GRADE_CONFIG := signoff/wdf_165.toml
GRADE_DENSITY_CONFIG := signoff/wdf_165_density.toml
GRADE_MODES := signoff/wdf_165_layout.toml
GRADE_SIGNOFF := $(BUILD)/signoff-grade-165

.PHONY: grade-165-views grade-165-view-checks grade-165-lef-check grade-165-scan grade-165-xcheck grade-165-equiv \
  grade-165-feed-check grade-165-targets grade-165-spare-check grade-165-own-checks grade-165-signoff \
  grade-165-density grade-165-fill-timing grade-165-picture

$(GRADE_SPARE_LIST): $(GRADE_FINAL_DEF) tapeout/check_spares.py
	python3 tapeout/check_spares.py --def $(GRADE_FINAL_DEF) --write-list $@

# The pin order is compared with the pin plan of release 1.0, which its
# floorplan step writes.
grade-165-views: $(GRADE_FINAL_DEF) $(GRADE_SPARE_LIST) $(FLOW_RESULTS)/2_floorplan.odb
	$(call hand_off_views,$(GRADE_TAPEOUT_RESULTS),$(GRADE_FINAL_DEF),$(GRADE_VIEWS_DIR),$(GRADE_CHAINS))
	cp $(GRADE_SPARE_LIST) $(GRADE_VIEWS_DIR)/spares.txt

grade-165-lef-check: grade-165-views $(VIEWS_DIR)/wdf.lef
	python3 scripts/views/compare_lef.py --reference $(VIEWS_DIR)/wdf.lef --lef $(GRADE_VIEWS_DIR)/wdf.lef
	python3 scripts/views/compare_lef.py --reference $(VIEWS_DIR)/wdf.lef --lef $(GRADE_VIEWS_DIR)/wdf.lef \
	  --self-test --work $(GRADE_DIR)/lef-compare-self-test

grade-165-view-checks: grade-165-views grade-165-lef-check
	$(MAKE) --no-print-directory view-checks-only VIEWS_DIR=$(GRADE_VIEWS_DIR) VIEW_DEF=$(GRADE_FINAL_DEF) \
	  VIEW_CHECKS_DIR=$(GRADE_DIR)/view-checks VIEW_LIMITS=signoff/wdf_165.limits.toml

# OWN CHECKS ON THE GRADE'S LAYOUT
grade-165-scan: $(GRADE_FINAL_DEF)
	python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --netlist $(GRADE_FINAL_NETLIST) --chains $(GRADE_CHAINS) --work $(GRADE_DIR)/scan
	python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --self-test --netlist $(GRADE_FINAL_NETLIST) --chains $(GRADE_CHAINS) --work $(GRADE_DIR)/scan-self-test

grade-165-xcheck: $(GRADE_FINAL_DEF) $(GRADE_DESIGN)
	$(XCHECK) --netlist $(GRADE_FINAL_NETLIST) --sources $(GRADE_SRC) --work $(GRADE_DIR)/xcheck
	$(XCHECK) --self-test --netlist $(GRADE_FINAL_NETLIST) --work $(GRADE_DIR)/xcheck-self-test

grade-165-feed-check: $(GRADE_FINAL_DEF)
	python3 scripts/feed_points.py --def $(GRADE_FINAL_DEF) --check

grade-165-targets: $(GRADE_FINAL_DEF)
	for script in $(CHECK_SCRIPTS); do LAYOUT_CONFIG=$(CURDIR)/$(GRADE_FLOW_CONFIG) LAYOUT_DEF=$(abspath $(GRADE_FINAL_DEF)) \
	  RESULTS_DIR=$(GRADE_FLOW_RESULTS) openroad -exit $$script; done

grade-165-spare-check: $(GRADE_FINAL_DEF)
	python3 tapeout/check_spares.py --def $(GRADE_FINAL_DEF)
	python3 tapeout/check_spares.py --def $(GRADE_FINAL_DEF) --self-test --work $(GRADE_DIR)/spare-check-self-test

# The hand-off netlist, spares included, is proved equal to the release 1.3
# RTL, with the grade's synthesis stages as hints.
GRADE_EQUIV_DIR := $(GRADE_DIR)/equiv

grade-165-equiv: $(GRADE_EQUIV_DIR)/passed

$(STAMPS)/grade-165-equiv: grade-165-views FORCE
	$(call record_inputs,$(GRADE_VIEWS_DIR)/wdf.v $(GRADE_RTL_FILES) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION))

$(GRADE_EQUIV_DIR)/passed: $(STAMPS)/grade-165-equiv $(GRADE_SYNTH_NETLIST)
	rm -f $@
	SYNTH_STAGES=$(CURDIR)/$(GRADE_SYNTH_DIR)/stages $(EQUIV) $(GRADE_VIEWS_DIR)/wdf.v $(GRADE_EQUIV_DIR) \
	  $(GRADE_RTL_FILES) 2>&1 | tee $(GRADE_DIR)/equiv.log
	touch $@

grade-165-own-checks: grade-165-scan grade-165-xcheck grade-165-equiv grade-165-feed-check grade-165-targets \
  grade-165-spare-check

# SIGN-OFF
# The whole run includes the IHP deck's extra rules, and the density rules
# run in a configuration of their own, as for release 1.2.
grade-165-signoff: $(GRADE_FINAL_DEF) $(GRADE_FINAL_GDS) $(GRADE_DESIGN) $(GRADE_SYNTH_NETLIST) grade-165-own-checks
	signoff run $(GRADE_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF)

grade-165-density: $(GRADE_FINAL_DEF) $(GRADE_FINAL_GDS) $(GRADE_DESIGN)
	signoff run $(GRADE_DENSITY_CONFIG) -j $(NUM_CORES) --only drc --out $(BUILD)/signoff-grade-165-density

# TIMING WITH FILL
# The rule reads the sign-off report of the grade but builds none.
grade-165-fill-timing:
	$(FILL_TIMING) --release 2.0 --views $(GRADE_VIEWS_DIR) --signoff $(GRADE_SIGNOFF) --modes $(GRADE_MODES) \
	  --out $(GRADE_DIR)/fill-timing

# From an empty build folder this builds the release 1.3 sources and the
# release 1.0 views that the abstract is compared with, then the grade's
# layout, views and checks, and ends with the grade's sign-off.
grade-165: grade-165-view-checks grade-165-signoff grade-165-density
	$(MAKE) --no-print-directory grade-165-fill-timing

# LAYOUT PICTURE
grade-165-picture: $(GRADE_FINAL_DEF)
	LAYOUT_DEF=$(abspath $(GRADE_FINAL_DEF)) LAYOUT_IMAGE=$(abspath $(GRADE_DIR))/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl
	convert $(GRADE_DIR)/layout_full.png -resize 1200x -colors 256 PNG8:$(GRADE_DIR)/layout.png

# FIGURES
# The table sets the grade's sign-off against that of release 1.3 in the same
# build folder; it builds neither, and stops when a report is missing.
GRADE_BEFORE_BUILD ?= $(BUILD)
GRADE_FIGURES := $(GRADE_DIR)/figures.txt
GRADE_FIGURES_ARGS = --before $(GRADE_BEFORE_BUILD)/signoff-metal-eco --after $(GRADE_SIGNOFF) \
  --before-density $(GRADE_BEFORE_BUILD)/signoff-metal-eco-density --after-density $(BUILD)/signoff-grade-165-density \
  --before-fill-timing $(GRADE_BEFORE_BUILD)/metal_eco/fill-timing/fill_timing.tsv \
  --after-fill-timing $(GRADE_DIR)/fill-timing/fill_timing.tsv \
  --before-spares $(GRADE_BEFORE_BUILD)/metal_eco/spares.txt --after-spares $(GRADE_SPARE_LIST) --times $(GRADE_TIMES)

.PHONY: grade-165-figures

grade-165-figures:
	python3 grade_165/figures.py $(GRADE_FIGURES_ARGS) --out $(GRADE_FIGURES)
	python3 grade_165/figures.py $(GRADE_FIGURES_ARGS) --out $(GRADE_FIGURES) --self-test --work $(GRADE_DIR)/figures-self-test
