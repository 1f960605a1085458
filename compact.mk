# RELEASE 3.0
# Release 3.0 is the release 1.4 function on the smaller outline of a second
# chip's slot, with the macros and pins planned again from the data flow. Its
# layout and tape-out preparation run through the make rules of the 165 MHz
# grade in a make of its own (compact/build.mk) with release 1.4's sources
# and constraints and release 3.0's own floorplan, flow settings and fill
# rules.
COMPACT_DIR := $(BUILD)/compact
COMPACT_LIMITS := signoff/wdf_compact.limits.toml
COMPACT_CONFIG := signoff/wdf_compact.toml
COMPACT_DENSITY_CONFIG := signoff/wdf_compact_density.toml
COMPACT_DESIGN := $(COMPACT_DIR)/design.json
COMPACT_FLOW_CONFIG := compact/config.mk
COMPACT_SIGNOFF := $(BUILD)/signoff-compact
COMPACT_DENSITY := $(BUILD)/signoff-compact-density
COMPACT_FLOW_RESULTS := $(CURDIR)/$(COMPACT_DIR)/flow/results/ihp-sg13g2/wdf/base
COMPACT_PLACED_DEF := $(COMPACT_FLOW_RESULTS)/3_place.odb.def
COMPACT_SYNTH_NETLIST := $(COMPACT_DIR)/syn/wdf.v
COMPACT_FINAL_DEF := $(COMPACT_DIR)/tapeout/final/wdf.def
COMPACT_VIEWS_DIR := $(COMPACT_DIR)/views
COMPACT_FILL_RULES := $(COMPACT_DIR)/fill.json

# The fill rules are passed on the command line, so that the fill stage of
# release 1.2, two makes below, reads them.
COMPACT_MAKE = $(MAKE) --no-print-directory -f compact/build.mk NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" \
  TAPEOUT_FILL_RULES=$(COMPACT_FILL_RULES)

.PHONY: compact compact-src compact-synth compact-place compact-layout compact-check compact-early \
  compact-early-netlist compact-paths compact-views compact-view-checks compact-own-checks compact-signoff \
  compact-density compact-fill-timing compact-tables compact-picture compact-route compact-check-self-test \
  compact-figures compact-density-margin compact-density-map

# SOURCES
# The release 1.4 copy, with release 3.0's flow configuration in its design
# description. The grade's description script is listed so that the
# included grade rules find this file newer than all of their own inputs.
compact-src: $(COMPACT_DESIGN)

$(COMPACT_DESIGN): $(LOW_POWER_SOURCE) $(COMPACT_LIMITS) low_power/design_json.py grade_165/design_json.py
	python3 low_power/design_json.py --base $(LOW_POWER_SOURCE) --limits $(COMPACT_LIMITS) \
	  --config $(COMPACT_FLOW_CONFIG) --out $@

# FILL RULES
# Release 1.4's rules with Metal1 to Metal4 filled by the kit's layout rules'
# own filler sizes and spacing, since the full rows of the compact outline
# leave too few wide gaps for release 1.4's 2 um shapes.
$(COMPACT_FILL_RULES): $(LOW_POWER_FILL_RULES) compact/fill_rules.py
	@mkdir -p $(@D)
	python3 compact/fill_rules.py --rules $(LOW_POWER_FILL_RULES) --out $@

# LAYOUT
# Every target that starts the inner make needs the release's sources and
# fill rules first.
COMPACT_INPUTS := $(COMPACT_DESIGN) $(COMPACT_FILL_RULES)

compact-synth: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) grade-165-synth

compact-place: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) grade-165-place

compact-layout: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) grade-165-layout

# CI holds the release's constraints to its limits on its placed layout.
compact-early: compact-place
	signoff run $(COMPACT_CONFIG) -j $(NUM_CORES) --early $(COMPACT_PLACED_DEF) --out $(COMPACT_DIR)/signoff-early

compact-early-netlist: compact-synth
	signoff run $(COMPACT_CONFIG) -j $(NUM_CORES) --early $(COMPACT_SYNTH_NETLIST) --out $(COMPACT_DIR)/signoff-early-netlist

# The placed layout is held to release 3.0's floorplan rules and to the
# grid and constraint checks of the base grade.
compact-check: compact-place
	PLACED_DEF=$(COMPACT_PLACED_DEF) openroad -exit .ci/check_layout.tcl 2>&1 | tee $(COMPACT_DIR)/layout_check.log
	! grep -E "unconstrained endpoint|not found" $(COMPACT_DIR)/layout_check.log
	! grep -E "(WARNING|ERROR) PDN" $(COMPACT_DIR)/flow/logs/ihp-sg13g2/wdf/base/2_4_floorplan_pdn.log
	for script in $(CHECK_SCRIPTS); do LAYOUT_CONFIG=$(CURDIR)/$(COMPACT_FLOW_CONFIG) PLACED_DEF=$(COMPACT_PLACED_DEF) \
	  RESULTS_DIR=$(COMPACT_FLOW_RESULTS) openroad -exit $$script; done

# The floorplan rules must fail on the placed layout of release 1.4.
compact-check-self-test: compact-place low-power-place
	$(COMPACT_MAKE) compact-targets-self-test

# Worst path of each class, at placement and after routing, in both modes.
compact-paths: compact-layout
	for mode in func shift; do \
	  for stage in placed routed; do \
	    odb=$$([ $$stage = placed ] && echo 3_place.odb || echo 6_final.odb); \
	    PATH_ODB=$(COMPACT_FLOW_RESULTS)/$$odb PATH_SDC=constraints/wdf_$$mode.sdc PATH_STAGE=$$stage \
	      PATH_MODE=$$mode PATH_REPORT=$(COMPACT_DIR)/paths_$${stage}_$$mode.txt \
	      $(PNR) -exit scripts/path_classes.tcl > $(COMPACT_DIR)/paths_$${stage}_$$mode.log 2>&1; \
	  done; \
	done
	cat $(COMPACT_DIR)/paths_placed_*.txt $(COMPACT_DIR)/paths_routed_*.txt

# HAND-OFF VIEWS
# The abstract keeps release 1.0's pin names, directions, layers, edges and
# order, so release 1.0's floorplan and views are built first.
compact-views: $(COMPACT_INPUTS) $(FLOW_RESULTS)/2_floorplan.odb $(VIEWS_DIR)/wdf.lef
	$(COMPACT_MAKE) grade-165-views compact-lef-check

compact-view-checks: compact-views
	$(MAKE) --no-print-directory view-checks-only VIEWS_DIR=$(COMPACT_VIEWS_DIR) VIEW_DEF=$(COMPACT_FINAL_DEF) \
	  VIEW_CHECKS_DIR=$(COMPACT_DIR)/view-checks VIEW_LIMITS=$(COMPACT_LIMITS) VIEW_CONFIG=$(COMPACT_FLOW_CONFIG)

# OWN CHECKS AND SIGN-OFF
# The equivalence proof compares the hand-off netlist, spares included, with
# the release 1.4 RTL.
compact-own-checks: compact-views compact-check-self-test $(COMPACT_INPUTS)
	$(COMPACT_MAKE) compact-own-checks

compact-signoff: compact-own-checks $(COMPACT_INPUTS)
	$(COMPACT_MAKE) compact-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

compact-density: compact-layout
	signoff run $(COMPACT_DENSITY_CONFIG) -j $(NUM_CORES) --only drc --out $(COMPACT_DENSITY)

# Every density rule on the block's own layers must pass with a point of
# margin inside its limits, which no sign-off check measures. The rule reads
# the density run but builds none.
compact-density-margin:
	python3 low_power/density_margin.py --report $(COMPACT_DENSITY) --margin 1.0 --self-test \
	  --work $(COMPACT_DIR)/density-margin-self-test
	python3 low_power/density_margin.py --report $(COMPACT_DENSITY) --margin 1.0 --out $(COMPACT_DIR)/density_margin.txt

# Drawn and fill density of each metal per 100 um tile of the final GDS, with
# the tile maps of Metal2 and Metal3.
COMPACT_FINAL_GDS := $(COMPACT_DIR)/flow/results/ihp-sg13g2/wdf/tapeout/6_final.gds

compact-density-map: compact-layout
	$(KLAYOUT_PYTHON) scripts/density_map.py --self-test --work $(COMPACT_DIR)/density-map-self-test
	$(KLAYOUT_PYTHON) scripts/density_map.py --gds $(COMPACT_FINAL_GDS) --out $(COMPACT_DIR)/density_map.txt

# The rule reads the sign-off report but builds none.
compact-fill-timing:
	$(FILL_TIMING) --release 3.0 --views $(COMPACT_VIEWS_DIR) --signoff $(COMPACT_SIGNOFF) \
	  --modes signoff/wdf_layout.toml --out $(COMPACT_DIR)/fill-timing

# POWER TABLES
# The power with the SRAM clock pins weighed by the accesses is held to the
# limit's workload power. The rule builds no report.
COMPACT_MAX_MW := 20.6

compact-tables:
	python3 low_power/sram_power.py --signoff $(COMPACT_SIGNOFF) --max-mw $(COMPACT_MAX_MW) --out $(COMPACT_DIR)/sram_power.txt
	python3 low_power/sram_power.py --signoff $(COMPACT_SIGNOFF) --max-mw $(COMPACT_MAX_MW) --self-test \
	  --work $(COMPACT_DIR)/sram-power-self-test
	python3 low_power/breakdown.py --signoff $(COMPACT_SIGNOFF) --out $(COMPACT_DIR)/breakdown.txt
	python3 low_power/breakdown.py --signoff $(COMPACT_SIGNOFF) --self-test --work $(COMPACT_DIR)/breakdown-self-test
	python3 low_power/gating.py --signoff $(COMPACT_SIGNOFF) --out $(COMPACT_DIR)/gating.txt
	python3 low_power/gating.py --signoff $(COMPACT_SIGNOFF) --self-test --work $(COMPACT_DIR)/gating-self-test

# From an empty build folder this builds the release 1.4 sources, the
# release 1.0 abstract and release 3.0's layout, views and own checks, its
# sign-off, the density run with its margins and tile map, the timing with
# fill, the power tables with the bound on the power by access and the view
# checks.
compact: compact-signoff compact-density
	$(MAKE) --no-print-directory compact-density-margin
	$(MAKE) --no-print-directory compact-density-map
	$(MAKE) --no-print-directory compact-fill-timing
	$(MAKE) --no-print-directory compact-tables
	$(MAKE) --no-print-directory compact-view-checks

# LAYOUT PICTURE AND FIGURES
compact-picture: compact-layout $(COMPACT_INPUTS)
	$(COMPACT_MAKE) grade-165-picture

# The table sets release 3.0 against release 1.4 in the same build folder.
COMPACT_BEFORE_BUILD ?= $(BUILD)

compact-figures:
	python3 grade_165/figures.py --before $(COMPACT_BEFORE_BUILD)/signoff-low-power --after $(COMPACT_SIGNOFF) \
	  --before-density $(COMPACT_BEFORE_BUILD)/signoff-low-power-density --after-density $(COMPACT_DENSITY) \
	  --before-fill-timing $(COMPACT_BEFORE_BUILD)/low_power/fill-timing/fill_timing.tsv \
	  --after-fill-timing $(COMPACT_DIR)/fill-timing/fill_timing.tsv \
	  --before-spares $(COMPACT_BEFORE_BUILD)/low_power/tapeout/spares.txt \
	  --after-spares $(COMPACT_DIR)/tapeout/spares.txt \
	  --times $(COMPACT_DIR)/times --before-release 1.4 --after-release 3.0 --out $(COMPACT_DIR)/figures.txt

compact-route: $(COMPACT_INPUTS)
	$(COMPACT_MAKE) grade-165-route
