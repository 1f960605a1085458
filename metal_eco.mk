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

# HAND-OFF VIEWS
# The views of release 1.3 are those of release 1.2, with the used spares
# marked in the spare list. Only metal and via shapes inside the block
# change, so its abstract must equal that of release 1.2.
.PHONY: metal-eco-views metal-eco-view-checks metal-eco-lef-check

metal-eco-views: $(METAL_ECO_FINAL_DEF) $(METAL_ECO_SPARE_LIST)
	$(call hand_off_views,$(METAL_ECO_FLOW_RESULTS),$(METAL_ECO_FINAL_DEF),$(METAL_ECO_VIEWS_DIR))
	cp $(METAL_ECO_SPARE_LIST) $(METAL_ECO_VIEWS_DIR)/spares.txt

metal-eco-lef-check: metal-eco-views
	cmp $(TAPEOUT_VIEWS_DIR)/wdf.lef $(METAL_ECO_VIEWS_DIR)/wdf.lef
	@echo "LEF of release 1.3 equals that of release 1.2"

metal-eco-view-checks: metal-eco-views metal-eco-lef-check
	$(MAKE) --no-print-directory view-checks-only VIEWS_DIR=$(METAL_ECO_VIEWS_DIR) VIEW_DEF=$(METAL_ECO_FINAL_DEF) \
	  VIEW_CHECKS_DIR=$(METAL_ECO_DIR)/view-checks

# EQUIVALENCE
# The hand-off netlist, spares included, is proved equal to the patched RTL
# of release 1.3.
METAL_ECO_EQUIV_DIR := $(METAL_ECO_DIR)/equiv

.PHONY: metal-eco-equiv

metal-eco-equiv: $(METAL_ECO_EQUIV_DIR)/passed

$(STAMPS)/metal-eco-equiv: metal-eco-views FORCE
	$(call record_inputs,$(METAL_ECO_VIEWS_DIR)/wdf.v $(METAL_ECO_RTL_FILES) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION))

$(METAL_ECO_EQUIV_DIR)/passed: $(STAMPS)/metal-eco-equiv $(METAL_ECO_SYNTH_NETLIST)
	rm -f $@
	SYNTH_STAGES=$(CURDIR)/$(METAL_ECO_SYNTH_DIR)/stages $(EQUIV) $(METAL_ECO_VIEWS_DIR)/wdf.v $(METAL_ECO_EQUIV_DIR) \
	  $(METAL_ECO_RTL_FILES) 2>&1 | tee $(METAL_ECO_DIR)/equiv.log
	touch $@

# SIGN-OFF OF RELEASE 1.3
# The whole run includes the IHP deck's extra rules, and the density rules
# run in a configuration of their own, as for release 1.2.
.PHONY: metal-eco metal-eco-signoff metal-eco-density metal-eco-figures metal-eco-figures-only metal-eco-picture

# From an empty build folder this rebuilds releases 1.0 to 1.2, signs off
# release 1.2 as the table's reference, and builds, checks and signs off
# release 1.3.
metal-eco: tapeout-view-checks metal-eco-view-checks metal-eco-figures

metal-eco-signoff: $(METAL_ECO_FINAL_DEF) $(METAL_ECO_FINAL_GDS) $(METAL_ECO_DESIGN) $(METAL_ECO_MASKS) metal-eco-scan \
  metal-eco-xcheck metal-eco-equiv metal-eco-feed-check metal-eco-targets metal-eco-spare-check
	signoff run $(METAL_ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-metal-eco

metal-eco-density: $(METAL_ECO_FINAL_DEF) $(METAL_ECO_FINAL_GDS) $(METAL_ECO_DESIGN)
	signoff run $(METAL_ECO_DENSITY_CONFIG) -j $(NUM_CORES) --only drc --out $(BUILD)/signoff-metal-eco-density

# LAYOUT PICTURE
metal-eco-picture: $(METAL_ECO_FINAL_DEF)
	LAYOUT_DEF=$(abspath $(METAL_ECO_FINAL_DEF)) LAYOUT_IMAGE=$(abspath $(METAL_ECO_DIR))/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl
	convert $(METAL_ECO_DIR)/layout_full.png -resize 1200x -colors 256 PNG8:$(METAL_ECO_DIR)/layout.png

# The frozen check of release 1.2 starts from the routed release 1.1 DEF,
# which its own rules do not build, so a run from an empty build folder
# needs it made first.
tapeout-signoff: $(ECO_FINAL_DEF)

# FIGURES
# The fill timing rule reads a sign-off report but builds none, so it is
# started only once the sign-off runs of releases 1.2 and 1.3 have ended.
METAL_ECO_FIGURES := $(METAL_ECO_DIR)/figures.txt
METAL_ECO_FIGURES_ARGS = --before $(BUILD)/signoff-tapeout --after $(BUILD)/signoff-metal-eco \
  --before-density $(BUILD)/signoff-tapeout-density --after-density $(BUILD)/signoff-metal-eco-density \
  --before-fill-timing $(TAPEOUT_DIR)/fill-timing/fill_timing.tsv \
  --after-fill-timing $(METAL_ECO_DIR)/fill-timing/fill_timing.tsv \
  --masks $(METAL_ECO_MASKS) --patch $(METAL_ECO_REPORTS)/patch.txt --spares $(METAL_ECO_SPARE_LIST) \
  --times $(METAL_ECO_TIMES)

metal-eco-figures: metal-eco-signoff metal-eco-density tapeout-signoff tapeout-density tapeout-views
	$(MAKE) --no-print-directory fill-timing-1.2 fill-timing-1.3
	$(MAKE) --no-print-directory metal-eco-figures-only

# The table alone, from the reports of earlier runs
metal-eco-figures-only:
	python3 metal_eco/figures.py $(METAL_ECO_FIGURES_ARGS) --out $(METAL_ECO_FIGURES)
	python3 metal_eco/figures.py $(METAL_ECO_FIGURES_ARGS) --out $(METAL_ECO_FIGURES) --self-test \
	  --work $(METAL_ECO_DIR)/figures-self-test
