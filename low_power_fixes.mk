# RELEASE 1.4
# Release 1.4 is a new layout of the release 1.3 function, with the clock
# gates and SRAM controls of eco/wdf_1_4.patch and the half-up roundings and
# STATUS pair of eco/wdf_1_4_rounding_status.patch, on the outline, pins and
# flow scripts of the 135 MHz grade. Its layout, tape-out preparation, views,
# own checks and sign-off run through the make rules of the 165 MHz grade in
# a make of its own (low_power/build.mk) with the release's own files. The
# rules are those of low_power.mk, which built release 1.4 without the second
# patch and is no longer included, with the second patch applied to the copy
# and the side-by-side runs taken against release 1.3 with that patch.
LOW_POWER_DIR := $(BUILD)/low_power
LOW_POWER_SRC := $(LOW_POWER_DIR)/src
LOW_POWER_PATCH := eco/wdf_1_4.patch
LOW_POWER_FIX_PATCH := eco/wdf_1_4_rounding_status.patch
LOW_POWER_SOURCE := $(LOW_POWER_DIR)/source.json
LOW_POWER_DESIGN := $(LOW_POWER_DIR)/design.json
LOW_POWER_CASES := $(LOW_POWER_SRC)/tests/cases
LOW_POWER_RTL_FILES = $(addprefix $(LOW_POWER_SRC)/,$(RTL_FILES))
LOW_POWER_LIMITS := signoff/wdf_low_power.limits.toml
LOW_POWER_CONFIG := signoff/wdf_low_power.toml
LOW_POWER_DENSITY_CONFIG := signoff/wdf_low_power_density.toml
LOW_POWER_SIGNOFF := $(BUILD)/signoff-low-power
LOW_POWER_DENSITY := $(BUILD)/signoff-low-power-density
LOW_POWER_FLOW_RESULTS := $(CURDIR)/$(LOW_POWER_DIR)/flow/results/ihp-sg13g2/wdf/base
LOW_POWER_TAPEOUT_RESULTS := $(CURDIR)/$(LOW_POWER_DIR)/flow/results/ihp-sg13g2/wdf/tapeout
LOW_POWER_PLACED_DEF := $(LOW_POWER_FLOW_RESULTS)/3_place.odb.def
LOW_POWER_FINAL_DEF := $(LOW_POWER_DIR)/tapeout/final/wdf.def
LOW_POWER_VIEWS_DIR := $(LOW_POWER_DIR)/views

LOW_POWER_FILL_RULES := $(LOW_POWER_DIR)/fill.json

# The fill rules are passed on the command line, so that the fill stage of
# release 1.2, two makes below, reads them.
LOW_POWER_MAKE = $(MAKE) --no-print-directory -f low_power/build.mk NUM_CORES=$(NUM_CORES) RTL_FILES="$(RTL_FILES)" \
  TAPEOUT_FILL_RULES=$(LOW_POWER_FILL_RULES)

.PHONY: low-power low-power-src low-power-bench low-power-bench-short low-power-mutants low-power-synth \
  low-power-place low-power-layout low-power-check low-power-early low-power-paths low-power-views \
  low-power-view-checks low-power-own-checks low-power-signoff low-power-density low-power-fill-timing \
  low-power-tables low-power-compare low-power-compare-short low-power-status-skew low-power-status-skew-short \
  low-power-picture low-power-figures \
  low-power-placed-power

# PATCHED SOURCES
# The release 1.4 patches are written against the copy that carries the
# release 1.1 and 1.3 patches. The clock gate patch changes no function. The
# rounding and status patch also changes the model and the cases, which are
# generated again in the copy.
low-power-src: $(LOW_POWER_DESIGN)

$(STAMPS)/low-power-src: FORCE
	$(call record_inputs,$(ECO_PATCH) $(METAL_ECO_PATCH) $(LOW_POWER_PATCH) $(LOW_POWER_FIX_PATCH) $(ECO_SOURCES) design.json eco/design_json.py,)

$(LOW_POWER_SOURCE): $(STAMPS)/low-power-src
	rm -rf $(LOW_POWER_SRC)
	mkdir -p $(LOW_POWER_SRC)
	cp -r rtl tb model tests design.json $(LOW_POWER_SRC)/
	patch -d $(LOW_POWER_SRC) -p1 -F0 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(LOW_POWER_SRC) -p1 -F0 --no-backup-if-mismatch < $(METAL_ECO_PATCH)
	patch -d $(LOW_POWER_SRC) -p1 -F0 --no-backup-if-mismatch < $(LOW_POWER_PATCH)
	patch -d $(LOW_POWER_SRC) -p1 -F0 --no-backup-if-mismatch < $(LOW_POWER_FIX_PATCH)
	find $(LOW_POWER_CASES) -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	python3 $(LOW_POWER_SRC)/tests/gen_cases.py --out $(LOW_POWER_CASES)
	python3 $(LOW_POWER_SRC)/model/test_model.py
	python3 eco/design_json.py $(LOW_POWER_SRC) $@

# The flow configuration in the description is the release's own. The
# grade's description script is listed so that the included grade rules find
# this file newer than all of their own inputs.
$(LOW_POWER_DESIGN): $(LOW_POWER_SOURCE) $(LOW_POWER_LIMITS) low_power/design_json.py grade_165/design_json.py
	python3 low_power/design_json.py --base $(LOW_POWER_SOURCE) --limits $(LOW_POWER_LIMITS) \
	  --config low_power/config.mk --out $@

# FILL RULES
# The release 1.2 fill rules with wider Metal2 shapes. The release 1.2 rule
# script's inputs are listed, so that the included fill stage finds this file
# newer than all of its own.
$(LOW_POWER_FILL_RULES): $(PLATFORM_FILL_RULES) $(KIT_RULE_VALUES) tapeout/fill_rules.py low_power/fill_rules.py
	@mkdir -p $(@D)
	python3 tapeout/fill_rules.py --platform $(PLATFORM_FILL_RULES) --kit $(KIT_RULE_VALUES) --out $(LOW_POWER_DIR)/fill_base.json
	python3 low_power/fill_rules.py --rules $(LOW_POWER_DIR)/fill_base.json --kit $(KIT_RULE_VALUES) --out $@

# PATCHED BENCH
low-power-bench: $(LOW_POWER_DESIGN)
	signoff run $(LOW_POWER_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage --out $(LOW_POWER_DIR)/signoff-bench

low-power-mutants: $(LOW_POWER_DESIGN)
	signoff run $(LOW_POWER_CONFIG) -j $(NUM_CORES) --only lock,mutants --out $(LOW_POWER_DIR)/signoff-mutants

low-power-bench-short: $(LOW_POWER_DESIGN)
	signoff run $(LOW_POWER_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(LOW_POWER_DIR)/signoff-bench-short

# SIDE-BY-SIDE RUNS
# Random runs of the release 1.3 RTL with the rounding and status patch and
# of the release 1.4 RTL from the same reset and inputs must give the same
# value at every output port in every cycle, so the clock gates change no
# function. The self-test leaves one gate enable out of a copy and must see a
# difference.
LOW_POWER_COMPARE_SRC := $(LOW_POWER_DIR)/compare_src
LOW_POWER_COMPARE_SOURCE := $(LOW_POWER_COMPARE_SRC)/design.json
LOW_POWER_COMPARE = python3 low_power/compare.py --simulator "$(SCAN_SIM)" --before $(LOW_POWER_COMPARE_SRC) --after $(LOW_POWER_SRC)

$(LOW_POWER_COMPARE_SOURCE): $(METAL_ECO_DESIGN) $(LOW_POWER_FIX_PATCH)
	rm -rf $(LOW_POWER_COMPARE_SRC)
	mkdir -p $(LOW_POWER_COMPARE_SRC)
	cp -r $(addprefix $(METAL_ECO_SRC)/,rtl tb model tests design.json) $(LOW_POWER_COMPARE_SRC)/
	patch -d $(LOW_POWER_COMPARE_SRC) -p1 -F0 --no-backup-if-mismatch < $(LOW_POWER_FIX_PATCH)

low-power-compare: $(LOW_POWER_DESIGN) $(LOW_POWER_COMPARE_SOURCE)
	$(LOW_POWER_COMPARE) --work $(LOW_POWER_DIR)/compare
	$(LOW_POWER_COMPARE) --self-test --work $(LOW_POWER_DIR)/compare-self-test

low-power-compare-short: $(LOW_POWER_DESIGN) $(LOW_POWER_COMPARE_SOURCE)
	$(LOW_POWER_COMPARE) --short --work $(LOW_POWER_DIR)/compare-short

# STATUS PAIR WITH LATE SYNCHRONIZERS
# The bench's STATUS trains run with every synchronizer replaced by a model
# whose first stage takes a changed input one edge late at random. The
# self-test passes LOADING and DEFAULTS on unpaired and must see a read that
# mixes the states before and after a change.
LOW_POWER_STATUS_SKEW = python3 low_power/status_skew.py --simulator "$(SCAN_SIM)" --source $(LOW_POWER_SRC)

low-power-status-skew: $(LOW_POWER_DESIGN)
	NUM_CORES=$(NUM_CORES) $(LOW_POWER_STATUS_SKEW) --work $(LOW_POWER_DIR)/status-skew
	NUM_CORES=$(NUM_CORES) $(LOW_POWER_STATUS_SKEW) --self-test --work $(LOW_POWER_DIR)/status-skew-self-test

low-power-status-skew-short: $(LOW_POWER_DESIGN)
	NUM_CORES=$(NUM_CORES) $(LOW_POWER_STATUS_SKEW) --short --work $(LOW_POWER_DIR)/status-skew-short
	NUM_CORES=$(NUM_CORES) $(LOW_POWER_STATUS_SKEW) --short --self-test --work $(LOW_POWER_DIR)/status-skew-short-self-test

# LAYOUT
# Every target that starts the inner make needs the release's fill rules
# first. Without them the inner make would write the release 1.2 rules
# into the same file.
LOW_POWER_INPUTS := $(LOW_POWER_DESIGN) $(LOW_POWER_FILL_RULES)

low-power-synth: $(LOW_POWER_INPUTS)
	$(LOW_POWER_MAKE) grade-165-synth

low-power-place: $(LOW_POWER_INPUTS)
	$(LOW_POWER_MAKE) grade-165-place

low-power-layout: $(LOW_POWER_INPUTS)
	$(LOW_POWER_MAKE) grade-165-layout

low-power-early: low-power-place
	signoff run $(LOW_POWER_CONFIG) -j $(NUM_CORES) --early $(LOW_POWER_PLACED_DEF) --out $(LOW_POWER_DIR)/signoff-early

# The placed layout is held to the same floorplan, grid and constraint
# checks as the base grade's.
low-power-check: low-power-place
	PLACED_DEF=$(LOW_POWER_PLACED_DEF) openroad -exit .ci/check_layout.tcl 2>&1 | tee $(LOW_POWER_DIR)/layout_check.log
	! grep -E "unconstrained endpoint|not found" $(LOW_POWER_DIR)/layout_check.log
	! grep -E "(WARNING|ERROR) PDN" $(LOW_POWER_DIR)/flow/logs/ihp-sg13g2/wdf/base/2_4_floorplan_pdn.log
	for script in $(CHECK_SCRIPTS); do LAYOUT_CONFIG=$(CURDIR)/low_power/config.mk PLACED_DEF=$(LOW_POWER_PLACED_DEF) \
	  RESULTS_DIR=$(LOW_POWER_FLOW_RESULTS) openroad -exit $$script; done

# Worst path of each class, clock gate enables among them, at placement and
# after routing, in both modes.
low-power-paths: low-power-layout
	for mode in func shift; do \
	  for stage in placed routed; do \
	    odb=$$([ $$stage = placed ] && echo 3_place.odb || echo 6_final.odb); \
	    PATH_ODB=$(LOW_POWER_FLOW_RESULTS)/$$odb PATH_SDC=constraints/wdf_$$mode.sdc PATH_STAGE=$$stage \
	      PATH_MODE=$$mode PATH_REPORT=$(LOW_POWER_DIR)/paths_$${stage}_$$mode.txt \
	      $(PNR) -exit scripts/path_classes.tcl > $(LOW_POWER_DIR)/paths_$${stage}_$$mode.log 2>&1; \
	  done; \
	done
	cat $(LOW_POWER_DIR)/paths_placed_*.txt $(LOW_POWER_DIR)/paths_routed_*.txt

# HAND-OFF VIEWS
# The abstract must equal that of release 1.0, whose floorplan and views are
# built here first.
low-power-views: $(LOW_POWER_INPUTS) $(FLOW_RESULTS)/2_floorplan.odb $(VIEWS_DIR)/wdf.lef
	$(LOW_POWER_MAKE) grade-165-views grade-165-lef-check

# The Liberty check runs last, so that its listed miss (signoff/pending)
# does not keep the other checks from running.
low-power-view-checks: low-power-views
	$(MAKE) --no-print-directory view-lef view-gds view-sdc view-spef view-liberty VIEWS_DIR=$(LOW_POWER_VIEWS_DIR) \
	  VIEW_DEF=$(LOW_POWER_FINAL_DEF) VIEW_CHECKS_DIR=$(LOW_POWER_DIR)/view-checks VIEW_LIMITS=$(LOW_POWER_LIMITS)

# OWN CHECKS AND SIGN-OFF
low-power-own-checks: low-power-views $(LOW_POWER_INPUTS)
	$(LOW_POWER_MAKE) grade-165-own-checks

low-power-signoff: low-power-own-checks $(LOW_POWER_INPUTS)
	$(LOW_POWER_MAKE) grade-165-signoff SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)"

# Every density rule on the block's own layers must pass with a point of
# margin over its minimum, which no sign-off check measures.
low-power-density: low-power-layout
	signoff run $(LOW_POWER_DENSITY_CONFIG) -j $(NUM_CORES) --only drc --out $(LOW_POWER_DENSITY)
	python3 low_power/density_margin.py --report $(LOW_POWER_DENSITY) --margin 1.0 --out $(LOW_POWER_DIR)/density_margin.txt
	python3 low_power/density_margin.py --report $(LOW_POWER_DENSITY) --margin 1.0 --self-test \
	  --work $(LOW_POWER_DIR)/density-margin-self-test

low-power-fill-timing:
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_RELEASE=1.4 FILL_TIMING_VIEWS=$(LOW_POWER_VIEWS_DIR) \
	  FILL_TIMING_SIGNOFF=$(LOW_POWER_SIGNOFF) FILL_TIMING_OUT=$(LOW_POWER_DIR)/fill-timing

# POWER TABLES
# The breakdown by group, unit and register class, the clock gating table
# with each gate's enable duty on the workload, and the SRAM clock pin power
# by access, read from a sign-off report. The rule builds no report.
low-power-tables:
	python3 low_power/sram_power.py --signoff $(LOW_POWER_SIGNOFF) --out $(LOW_POWER_DIR)/sram_power.txt
	python3 low_power/sram_power.py --signoff $(LOW_POWER_SIGNOFF) --self-test --work $(LOW_POWER_DIR)/sram-power-self-test
	python3 low_power/breakdown.py --signoff $(LOW_POWER_SIGNOFF) --out $(LOW_POWER_DIR)/breakdown.txt
	python3 low_power/breakdown.py --signoff $(LOW_POWER_SIGNOFF) --self-test --work $(LOW_POWER_DIR)/breakdown-self-test
	python3 low_power/gating.py --signoff $(LOW_POWER_SIGNOFF) --out $(LOW_POWER_DIR)/gating.txt
	python3 low_power/gating.py --signoff $(LOW_POWER_SIGNOFF) --self-test --work $(LOW_POWER_DIR)/gating-self-test

# PLACED POWER ESTIMATE
# The placed layout with ideal clocks and placement parasitics, weighed by the
# workload activity of a sign-off run, so the clock tree is left out. Release
# 1.3's estimate is that of the release 1.0 placement, which its ECOs keep,
# with release 1.3's activity. The rule builds no report.
low-power-placed-power:
	PLACED_DEF=$(LOW_POWER_PLACED_DEF) PLACED_SDC=constraints/wdf_func.sdc ACTIVITY=$(LOW_POWER_SIGNOFF)/activity/activity.tcl \
	  openroad -exit -threads $(NUM_CORES) low_power/placed_power.tcl > $(LOW_POWER_DIR)/placed_power.log 2>&1
	PLACED_DEF=$(PLACED_DEF) PLACED_SDC=constraints/wdf_func.sdc ACTIVITY=$(BUILD)/signoff-metal-eco/activity/activity.tcl \
	  openroad -exit -threads $(NUM_CORES) low_power/placed_power.tcl > $(LOW_POWER_DIR)/placed_power_1_3.log 2>&1
	sed -n '/^Group/,/^ *[0-9.]*%.*%$$/p' $(LOW_POWER_DIR)/placed_power_1_3.log $(LOW_POWER_DIR)/placed_power.log

# From an empty build folder this builds the release 1.3 sources, the
# release 1.0 abstract and release 1.4's layout, views and own checks, its
# sign-off, the density run, the timing with fill and the power tables. The
# view checks run last, because the Liberty check fails on the hold arcs of
# the APB address (signoff/pending) and would stop the rest.
low-power: low-power-compare low-power-status-skew low-power-signoff low-power-density
	$(MAKE) --no-print-directory low-power-fill-timing
	$(MAKE) --no-print-directory low-power-tables
	$(MAKE) --no-print-directory low-power-view-checks

# LAYOUT PICTURE AND FIGURES
low-power-picture: low-power-layout $(LOW_POWER_INPUTS)
	$(LOW_POWER_MAKE) grade-165-picture

# The table sets release 1.4 against release 1.3 in the same build folder.
LOW_POWER_BEFORE_BUILD ?= $(BUILD)

low-power-figures:
	python3 grade_165/figures.py --before $(LOW_POWER_BEFORE_BUILD)/signoff-metal-eco --after $(LOW_POWER_SIGNOFF) \
	  --before-density $(LOW_POWER_BEFORE_BUILD)/signoff-metal-eco-density --after-density $(LOW_POWER_DENSITY) \
	  --before-fill-timing $(LOW_POWER_BEFORE_BUILD)/metal_eco/fill-timing/fill_timing.tsv \
	  --after-fill-timing $(LOW_POWER_DIR)/fill-timing/fill_timing.tsv \
	  --before-spares $(LOW_POWER_BEFORE_BUILD)/metal_eco/spares.txt --after-spares $(LOW_POWER_DIR)/tapeout/spares.txt \
	  --times $(LOW_POWER_DIR)/times --after-release 1.4 --out $(LOW_POWER_DIR)/figures.txt
