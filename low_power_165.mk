# RELEASE 2.1
# Release 2.1 is a new layout of the release 1.4 function (the clock gates
# and SRAM controls of eco/wdf_1_4.patch) at the 165 MHz grade's clock, on the
# outline, pins, constraints and flow scripts of release 2.0. Its layout,
# tape-out preparation, views, own checks and sign-off run through the make
# rules of the 165 MHz grade in a make of its own (low_power_165/build.mk).
LOW_POWER_165_DIR := $(BUILD)/low_power_165
LOW_POWER_165_LIMITS := signoff/wdf_165_low_power.limits.toml
LOW_POWER_165_CONFIG := signoff/wdf_165_low_power.toml
LOW_POWER_165_DENSITY_CONFIG := signoff/wdf_165_low_power_density.toml
LOW_POWER_165_DESIGN := $(LOW_POWER_165_DIR)/design.json
LOW_POWER_165_FLOW_CONFIG := low_power_165/config.mk
LOW_POWER_165_SIGNOFF := $(BUILD)/signoff-low-power-165
LOW_POWER_165_DENSITY := $(BUILD)/signoff-low-power-165-density
LOW_POWER_165_FLOW_RESULTS := $(CURDIR)/$(LOW_POWER_165_DIR)/flow/results/ihp-sg13g2/wdf/base
LOW_POWER_165_PLACED_DEF := $(LOW_POWER_165_FLOW_RESULTS)/3_place.odb.def
LOW_POWER_165_SYNTH_NETLIST := $(LOW_POWER_165_DIR)/syn/wdf.v
LOW_POWER_165_FINAL_DEF := $(LOW_POWER_165_DIR)/tapeout/final/wdf.def
LOW_POWER_165_VIEWS_DIR := $(LOW_POWER_165_DIR)/views
LOW_POWER_165_MODES := signoff/wdf_165_layout.toml

# Release 1.4's fill rules are passed on the command line, so that the fill
# stage of release 1.2, two makes below, reads them.
LOW_POWER_165_MAKE = $(MAKE) --no-print-directory -f low_power_165/build.mk NUM_CORES=$(NUM_CORES) \
  RTL_FILES="$(RTL_FILES)" TAPEOUT_FILL_RULES=$(LOW_POWER_FILL_RULES)

.PHONY: low-power-165 low-power-165-src low-power-165-bench low-power-165-bench-short low-power-165-mutants \
  low-power-165-synth low-power-165-place low-power-165-layout low-power-165-check low-power-165-early \
  low-power-165-early-netlist low-power-165-paths low-power-165-views low-power-165-view-checks \
  low-power-165-own-checks low-power-165-signoff low-power-165-density low-power-165-fill-timing \
  low-power-165-tables low-power-165-placed-power low-power-165-picture low-power-165-figures

# SOURCES
# The release 1.4 copy and its design description, with the grade's clock
# period and constraints, as the grade's own rule writes them.
low-power-165-src: $(LOW_POWER_165_DESIGN)

$(LOW_POWER_165_DESIGN): $(LOW_POWER_SOURCE) $(LOW_POWER_165_LIMITS) grade_165/design_json.py
	python3 grade_165/design_json.py --base $(LOW_POWER_SOURCE) --limits $(LOW_POWER_165_LIMITS) \
	  --config $(LOW_POWER_165_FLOW_CONFIG) --sdc $(GRADE_SDC) --out $@

# BENCH AT 165 MHZ
low-power-165-bench: $(LOW_POWER_165_DESIGN)
	signoff run $(LOW_POWER_165_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage --out $(LOW_POWER_165_DIR)/signoff-bench

low-power-165-mutants: $(LOW_POWER_165_DESIGN)
	signoff run $(LOW_POWER_165_CONFIG) -j $(NUM_CORES) --only lock,mutants --out $(LOW_POWER_165_DIR)/signoff-mutants

low-power-165-bench-short: $(LOW_POWER_165_DESIGN)
	signoff run $(LOW_POWER_165_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(LOW_POWER_165_DIR)/signoff-bench-short

# LAYOUT
# Every target that starts the inner make needs the release's sources and
# fill rules first. Without the fill rules the inner make would write the
# release 1.2 rules into the same file.
LOW_POWER_165_INPUTS := $(LOW_POWER_165_DESIGN) $(LOW_POWER_FILL_RULES)

low-power-165-synth: $(LOW_POWER_165_INPUTS)
	$(LOW_POWER_165_MAKE) grade-165-synth

low-power-165-place: $(LOW_POWER_165_INPUTS)
	$(LOW_POWER_165_MAKE) grade-165-place

low-power-165-layout: $(LOW_POWER_165_INPUTS)
	$(LOW_POWER_165_MAKE) grade-165-layout

# CI holds the release's constraints to its limits on the synthesized
# netlist, as for release 2.0.
low-power-165-early-netlist: low-power-165-synth
	signoff run $(LOW_POWER_165_CONFIG) -j $(NUM_CORES) --early $(LOW_POWER_165_SYNTH_NETLIST) \
	  --out $(LOW_POWER_165_DIR)/signoff-early-netlist

low-power-165-early: low-power-165-place
	signoff run $(LOW_POWER_165_CONFIG) -j $(NUM_CORES) --early $(LOW_POWER_165_PLACED_DEF) \
	  --out $(LOW_POWER_165_DIR)/signoff-early

low-power-165-check: low-power-165-place
	$(LOW_POWER_165_MAKE) grade-165-check

# Worst path of each class, clock gate enables among them, at placement and
# after routing, in both modes.
low-power-165-paths: low-power-165-layout
	for mode in func shift; do \
	  for stage in placed routed; do \
	    odb=$$([ $$stage = placed ] && echo 3_place.odb || echo 6_final.odb); \
	    PATH_ODB=$(LOW_POWER_165_FLOW_RESULTS)/$$odb PATH_SDC=constraints/wdf_165_$$mode.sdc PATH_STAGE=$$stage \
	      PATH_MODE=$$mode PATH_REPORT=$(LOW_POWER_165_DIR)/paths_$${stage}_$$mode.txt \
	      $(PNR) -exit scripts/path_classes.tcl > $(LOW_POWER_165_DIR)/paths_$${stage}_$$mode.log 2>&1; \
	  done; \
	done
	cat $(LOW_POWER_165_DIR)/paths_placed_*.txt $(LOW_POWER_165_DIR)/paths_routed_*.txt

# HAND-OFF VIEWS
# The abstract must equal that of release 1.0, whose floorplan and views are
# built here first.
low-power-165-views: $(LOW_POWER_165_INPUTS) $(FLOW_RESULTS)/2_floorplan.odb $(VIEWS_DIR)/wdf.lef
	$(LOW_POWER_165_MAKE) grade-165-views grade-165-lef-check

low-power-165-view-checks: low-power-165-views
	$(MAKE) --no-print-directory view-checks-only VIEWS_DIR=$(LOW_POWER_165_VIEWS_DIR) VIEW_DEF=$(LOW_POWER_165_FINAL_DEF) \
	  VIEW_CHECKS_DIR=$(LOW_POWER_165_DIR)/view-checks VIEW_LIMITS=$(LOW_POWER_165_LIMITS)

# OWN CHECKS AND SIGN-OFF
# The equivalence proof compares the hand-off netlist, spares included, with
# the release 1.4 RTL.
low-power-165-own-checks: low-power-165-views $(LOW_POWER_165_INPUTS)
	$(LOW_POWER_165_MAKE) grade-165-own-checks

low-power-165-signoff: low-power-165-own-checks $(LOW_POWER_165_INPUTS)
	$(LOW_POWER_165_MAKE) grade-165-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

low-power-165-density: low-power-165-layout
	signoff run $(LOW_POWER_165_DENSITY_CONFIG) -j $(NUM_CORES) --only drc --out $(LOW_POWER_165_DENSITY)
	python3 low_power/density_margin.py --report $(LOW_POWER_165_DENSITY) --margin 1.0 \
	  --out $(LOW_POWER_165_DIR)/density_margin.txt
	python3 low_power/density_margin.py --report $(LOW_POWER_165_DENSITY) --margin 1.0 --self-test \
	  --work $(LOW_POWER_165_DIR)/density-margin-self-test

# The rule reads the sign-off report but builds none.
low-power-165-fill-timing:
	$(FILL_TIMING) --release 2.1 --views $(LOW_POWER_165_VIEWS_DIR) --signoff $(LOW_POWER_165_SIGNOFF) \
	  --modes $(LOW_POWER_165_MODES) --out $(LOW_POWER_165_DIR)/fill-timing

# POWER TABLES
# Sign-off's report reads the SRAM controls as independent pins, so the
# power with the SRAM clock pins weighed by the accesses is held to the
# limit's workload power here. The rule builds no report.
LOW_POWER_165_MAX_MW := 22.8

low-power-165-tables:
	python3 low_power/sram_power.py --signoff $(LOW_POWER_165_SIGNOFF) --max-mw $(LOW_POWER_165_MAX_MW) \
	  --out $(LOW_POWER_165_DIR)/sram_power.txt
	python3 low_power/sram_power.py --signoff $(LOW_POWER_165_SIGNOFF) --max-mw $(LOW_POWER_165_MAX_MW) --self-test \
	  --work $(LOW_POWER_165_DIR)/sram-power-self-test
	python3 low_power/breakdown.py --signoff $(LOW_POWER_165_SIGNOFF) --out $(LOW_POWER_165_DIR)/breakdown.txt
	python3 low_power/breakdown.py --signoff $(LOW_POWER_165_SIGNOFF) --self-test \
	  --work $(LOW_POWER_165_DIR)/breakdown-self-test
	python3 low_power/gating.py --signoff $(LOW_POWER_165_SIGNOFF) --out $(LOW_POWER_165_DIR)/gating.txt
	python3 low_power/gating.py --signoff $(LOW_POWER_165_SIGNOFF) --self-test --work $(LOW_POWER_165_DIR)/gating-self-test

# PLACED POWER ESTIMATE
# Release 2.0's estimate is that of its own placement with its activity.
# The rule builds no report.
low-power-165-placed-power:
	PLACED_DEF=$(LOW_POWER_165_PLACED_DEF) PLACED_SDC=$(GRADE_SDC) ACTIVITY=$(LOW_POWER_165_SIGNOFF)/activity/activity.tcl \
	  openroad -exit -threads $(NUM_CORES) low_power/placed_power.tcl > $(LOW_POWER_165_DIR)/placed_power.log 2>&1
	PLACED_DEF=$(GRADE_PLACED_DEF) PLACED_SDC=$(GRADE_SDC) ACTIVITY=$(GRADE_SIGNOFF)/activity/activity.tcl \
	  openroad -exit -threads $(NUM_CORES) low_power/placed_power.tcl > $(LOW_POWER_165_DIR)/placed_power_2_0.log 2>&1
	sed -n '/^Group/,/^ *[0-9.]*%.*%$$/p' $(LOW_POWER_165_DIR)/placed_power_2_0.log $(LOW_POWER_165_DIR)/placed_power.log

# From an empty build folder this builds the release 1.4 sources, the
# release 1.0 abstract and release 2.1's layout, views and own checks, its
# sign-off, the density run, the timing with fill, the power tables with the
# bound on the power by access, and the view checks.
low-power-165: low-power-165-signoff low-power-165-density
	$(MAKE) --no-print-directory low-power-165-fill-timing
	$(MAKE) --no-print-directory low-power-165-tables
	$(MAKE) --no-print-directory low-power-165-view-checks

# LAYOUT PICTURE AND FIGURES
low-power-165-picture: low-power-165-layout $(LOW_POWER_165_INPUTS)
	$(LOW_POWER_165_MAKE) grade-165-picture

# The table sets release 2.1 against release 2.0 in the same build folder.
LOW_POWER_165_BEFORE_BUILD ?= $(BUILD)

low-power-165-figures:
	python3 grade_165/figures.py --before $(LOW_POWER_165_BEFORE_BUILD)/signoff-grade-165 --after $(LOW_POWER_165_SIGNOFF) \
	  --before-density $(LOW_POWER_165_BEFORE_BUILD)/signoff-grade-165-density --after-density $(LOW_POWER_165_DENSITY) \
	  --before-fill-timing $(LOW_POWER_165_BEFORE_BUILD)/grade_165/fill-timing/fill_timing.tsv \
	  --after-fill-timing $(LOW_POWER_165_DIR)/fill-timing/fill_timing.tsv \
	  --before-spares $(LOW_POWER_165_BEFORE_BUILD)/grade_165/tapeout/spares.txt \
	  --after-spares $(LOW_POWER_165_DIR)/tapeout/spares.txt \
	  --times $(LOW_POWER_165_DIR)/times --before-release 2.0 --after-release 2.1 --out $(LOW_POWER_165_DIR)/figures.txt
