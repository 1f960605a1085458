SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

.DEFAULT_GOAL := all
include tools/tools.mk

NUM_CORES ?= 4
export NUM_CORES

BUILD := build
STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/syn
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/wdf/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/wdf/base
EQUIV_DIR := $(BUILD)/equiv
SIGNOFF_CONFIG := signoff/wdf.toml

# SOURCES
ifeq ($(origin RTL_FILES),undefined)
ifeq ($(wildcard design.json),)
$(error design.json is missing, so the RTL file list is unknown)
endif
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
# The 165 MHz grade's own constraints are inputs of that grade alone.
SDC_FILES := $(filter-out constraints/wdf_165_%,$(sort $(wildcard constraints/*.sdc)))
# flow/views.tcl only writes the timing models, so it is left out of the
# layout's inputs.
FLOW_FILES := $(shell find flow -type f ! -path '*/__pycache__/*' ! -name views.tcl | sort)

CHECK_SCRIPTS := scripts/check_targets.tcl scripts/check_slices.tcl

SYNTH_NETLIST := $(SYNTH_DIR)/wdf.v
PLACED_DEF := $(FLOW_RESULTS)/3_place.odb.def
PLACED_NETLIST := $(FLOW_RESULTS)/3_place.odb.v
FINAL_ODB := $(FLOW_RESULTS)/6_final.odb
FINAL_GDS := $(FLOW_RESULTS)/6_final.gds
FINAL_DEF := $(BUILD)/final/wdf.def
VIEWS_DIR := $(BUILD)/views

include stages.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) NUM_CORES=$(NUM_CORES)

.PHONY: signoff-1.0 picture feed-points feed-check scan xcheck all test ci check-tools synth floorplan place route equiv equiv-final early bench mutants check views signoff clean FORCE
all: ci
test: ci
CI_STAGES := synth floorplan place equiv early bench mutants check eco-bench-short metal-eco-bench-short grade-165-early-netlist \
  low-power-bench-short low-power-compare-short low-power-status-skew-short low-power-165-early-netlist compact-early compact-check \
  compact-check-self-test

ci:
	@passed=0; for stage in $(CI_STAGES); do \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory $$stage; \
	  echo "stage $$stage: $$(( $$(date +%s) - start )) s"; \
	  passed=$$(( passed + 1 )); \
	done; \
	echo "ci: $$passed passed, 0 failed"

# TOOLS
check-tools:
	@for command in $(TOOL_COMMANDS) signoff openroad sta yosys verilator klayout; do \
	  command -v $$command > /dev/null || { echo "missing tool: $$command"; exit 1; }; \
	done

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(STAMPS)/synth: FORCE
	$(call record_inputs,$(RTL_FILES) $(SDC_FILES) $(wildcard design.json) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(SOLVE_MULTIPLIERS))

$(SYNTH_NETLIST): $(STAMPS)/synth
	@mkdir -p $(SYNTH_DIR)
	rm -f $@
	$(SYNTH) $(SYNTH_DIR) constraints/wdf_func.sdc $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log
	$(SYNTH) -units $(SYNTH_DIR)/units constraints/wdf_func.sdc $(RTL_FILES) > $(SYNTH_DIR)/units.log 2>&1
	cat $(SYNTH_DIR)/area.txt $(SYNTH_DIR)/units/cells_per_unit.txt

# FLOORPLAN AND PLACEMENT
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan: $(SYNTH_NETLIST) FORCE
	$(call record_inputs,$(SYNTH_NETLIST) $(SDC_FILES) $(FLOW_FILES) tools/tools.mk,$(PNR_VERSION))

$(FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan
	rm -rf $(FLOW_WORK)
	$(ORFS) floorplan

place: $(PLACED_DEF) $(PLACED_NETLIST)

$(STAMPS)/place: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call record_inputs,$(STAMPS)/floorplan $(SDC_FILES) $(FLOW_FILES) tools/tools.mk,$(PNR_VERSION))

# The synthesis and floorplan results are passed as old files, so that the
# stock flow does not redo them by their dates.
PLACE_KEEP := $(foreach file,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc,-o $(FLOW_RESULTS)/$(file))

$(PLACED_DEF) $(PLACED_NETLIST) &: $(STAMPS)/place
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) $(PLACE_KEEP) place
	$(ORFS) $(PLACE_KEEP) 3_place.odb.def 3_place.odb.v

# CLOCK TREE AND ROUTING
route: $(FINAL_DEF)

$(STAMPS)/route: $(PLACED_DEF) FORCE
	$(call record_inputs,$(STAMPS)/place $(SDC_FILES) $(FLOW_FILES) tools/tools.mk,$(PNR_VERSION))

ROUTE_KEEP := $(PLACE_KEEP) $(foreach file,3_place.odb 3_place.sdc,-o $(FLOW_RESULTS)/$(file))

$(FINAL_ODB) $(FINAL_GDS) &: $(STAMPS)/route
	rm -f $(FLOW_RESULTS)/[456]_*
	$(ORFS) $(ROUTE_KEEP) finish

$(FINAL_DEF): $(FINAL_ODB)
	@mkdir -p $(@D)
	FINAL_ODB=$(FINAL_ODB) FINAL_DEF=$@ $(PNR) -exit flow/final_def.tcl

include eco.mk
include tapeout.mk
include metal_eco.mk
include grade_165.mk
include low_power_fixes.mk
include low_power_165.mk
include compact.mk

include handoff.mk

.PHONY: eco-views

views: $(FINAL_DEF)
	$(call hand_off_views,$(FLOW_RESULTS),$(FINAL_DEF),$(VIEWS_DIR))

# The abstract of release 1.0, which a speed grade's is compared with
$(VIEWS_DIR)/wdf.lef: $(FINAL_DEF)
	$(call hand_off_views,$(FLOW_RESULTS),$(FINAL_DEF),$(VIEWS_DIR))

eco-views: $(ECO_FINAL_DEF)
	$(call hand_off_views,$(ECO_FLOW_RESULTS),$(ECO_FINAL_DEF),$(ECO_VIEWS_DIR))

include views.mk

# LAYOUT PICTURE
# The picture is scaled to 1,200 pixels and 256 colours by ImageMagick. The
# committed pictures in doc/ are those of the runs that the release history
# names.
picture: $(FINAL_DEF)
	LAYOUT_DEF=$(abspath $(FINAL_DEF)) LAYOUT_IMAGE=$(abspath $(BUILD))/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl
	convert $(BUILD)/layout_full.png -resize 1200x -colors 256 PNG8:$(BUILD)/layout.png

# CLOCK PATH DEPTH
# Cells on each register's clock path, for the tree step's warning on paths
# that part early (specification, Clock path depth).
.PHONY: clock-depth
CLOCK_RESULTS ?= $(FLOW_RESULTS)
CLOCK_INPUTS = LAYOUT_ODB=$(CLOCK_RESULTS)/6_final.odb LAYOUT_SDC=$(CLOCK_RESULTS)/6_final.sdc \
	LAYOUT_SPEF=$(CLOCK_RESULTS)/6_final.spef

clock-depth: $(FINAL_ODB)
	$(CLOCK_INPUTS) $(PNR) -exit scripts/clock_depth.tcl 2>&1 | tee $(BUILD)/clock_depth.log
	$(CLOCK_INPUTS) CLOCK_SELF_TEST=1 $(PNR) -exit scripts/clock_depth.tcl > $(BUILD)/clock_depth_self_test.log 2>&1
	tail -1 $(BUILD)/clock_depth_self_test.log

# EQUIVALENCE
equiv: $(EQUIV_DIR)/passed

$(STAMPS)/equiv: $(PLACED_NETLIST) FORCE
	$(call record_inputs,$(PLACED_NETLIST) $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION))

# The checker refuses paths through a link, and build is one.
$(EQUIV_DIR)/passed: $(STAMPS)/equiv
	rm -f $@
	SYNTH_STAGES=$(CURDIR)/$(SYNTH_DIR)/stages $(EQUIV) $(PLACED_NETLIST) $(realpath $(BUILD))/equiv $(RTL_FILES)
	touch $@

# The routed netlist gets the same proof, so that the netlist handed off is
# proved whole and not only on the compare points that sign-off decides.
# The proof reads the hand-off netlist, which keeps the connected antenna
# diode that the flow's netlist leaves out.
FINAL_NETLIST := $(FLOW_RESULTS)/6_final.v
HANDOFF_NETLIST := $(VIEWS_DIR)/wdf.v
FINAL_EQUIV_DIR := $(BUILD)/equiv-final

equiv-final: $(FINAL_EQUIV_DIR)/passed

$(STAMPS)/equiv-final: views FORCE
	$(call record_inputs,$(HANDOFF_NETLIST) $(RTL_FILES) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION))

$(FINAL_EQUIV_DIR)/passed: $(STAMPS)/equiv-final
	rm -f $@
	SYNTH_STAGES=$(CURDIR)/$(SYNTH_DIR)/stages $(EQUIV) $(HANDOFF_NETLIST) $(realpath $(BUILD))/equiv-final $(RTL_FILES) \
	  2>&1 | tee $(BUILD)/equiv-final.log
	touch $@

# SIGN-OFF
early: $(PLACED_DEF)
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage --out $(BUILD)/signoff-bench

# Mutants run in CI from the first landing whose testbench passes; a score
# under the bar passes only while signoff/pending lists it.
mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,mutants --out $(BUILD)/signoff-mutants

# The placed layout is held to legal macros, connected supplies and constraints
# that match and cover every endpoint, and the grid step must be clean.
check: $(PLACED_DEF)
	PLACED_DEF=$(PLACED_DEF) openroad -exit .ci/check_layout.tcl 2>&1 | tee $(BUILD)/layout_check.log
	! grep -E "unconstrained endpoint|not found" $(BUILD)/layout_check.log
	! grep -E "(WARNING|ERROR) PDN" $(FLOW_LOGS)/2_4_floorplan_pdn.log
	for script in $(CHECK_SCRIPTS); do PLACED_DEF=$(PLACED_DEF) RESULTS_DIR=$(FLOW_RESULTS) openroad -exit $$script; done

# SCAN AND RESET CHECKS
# Each check runs once on the netlist and once in its self-test, which plants
# a fault in a copy of the netlist and passes only if the check catches it.

scan: $(FINAL_DEF)
	python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --netlist $(FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt --work $(BUILD)/scan
	python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --self-test --netlist $(FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt --work $(BUILD)/scan-self-test

# FEED POINTS
# The supply feed points of the sign-off configuration are generated from the
# final DEF's straps; the check fails when the committed list differs.
feed-points: $(FINAL_DEF)
	python3 scripts/feed_points.py --def $(FINAL_DEF)

feed-check: $(FINAL_DEF)
	python3 scripts/feed_points.py --def $(FINAL_DEF) --check
	python3 scripts/feed_points.py --def $(FINAL_DEF) --self-test

xcheck: $(FINAL_DEF)
	$(XCHECK) --netlist $(FINAL_NETLIST)
	$(XCHECK) --self-test --netlist $(FINAL_NETLIST)

# The whole sign-off of each release. Release 1.0 is the routed layout of the
# sources, after the project's own layout, scan, reset and equivalence checks
# on the same layout; release 1.1 is the ECO on that layout (eco.mk),
# release 1.2 adds spares and fill to the ECO layout (tapeout.mk), and
# release 1.3 connects spares in the metal layers alone (metal_eco.mk).
# Release 2.0, the 165 MHz grade, release 1.4, the low-power layout of the
# 135 MHz grade, and release 2.1, the low-power layout of the 165 MHz grade,
# are new layouts (grade_165.mk, low_power_fixes.mk, low_power_165.mk), and so is
# release 3.0, the compact derivative (compact.mk), each with its views,
# view checks, density run and timing with fill.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_LANES := chain_1_0_to_1_3 release_2_0 release_1_4 release_2_1 release_3_0
SIGNOFF_LANE_TARGETS_chain_1_0_to_1_3 := signoff-1.0 eco-signoff tapeout-signoff metal-eco-signoff
SIGNOFF_LANE_TARGETS_release_2_0 := grade-165
SIGNOFF_LANE_TARGETS_release_1_4 := low-power
SIGNOFF_LANE_TARGETS_release_2_1 := low-power-165
SIGNOFF_LANE_TARGETS_release_3_0 := compact

# Threads of each lane, 15 in all on the build machine's 15 cores. The chain
# is the longest lane.
SIGNOFF_LANE_CORES_chain_1_0_to_1_3 ?= 6
SIGNOFF_LANE_CORES_release_2_0 ?= 2
SIGNOFF_LANE_CORES_release_1_4 ?= 2
SIGNOFF_LANE_CORES_release_2_1 ?= 2
SIGNOFF_LANE_CORES_release_3_0 ?= 3
SIGNOFF_LANES_DIR := $(BUILD)/signoff-lanes

# Files that more than one lane reads are built first, so that no two lanes
# write them at once: release 1.0's floorplan and abstract, release 1.2's
# fill rules, the patched sources and fill rules of releases 1.3 and 1.4,
# the sources and fill rules of releases 2.1 and 3.0, and release 1.4's
# placement, on which release 3.0's floorplan rules must fail.
SIGNOFF_SHARED := $(FLOW_RESULTS)/2_floorplan.odb $(VIEWS_DIR)/wdf.lef $(TAPEOUT_FILL_RULES) $(METAL_ECO_DESIGN) \
  $(LOW_POWER_DESIGN) $(LOW_POWER_FILL_RULES) $(LOW_POWER_165_DESIGN) $(COMPACT_DESIGN) $(COMPACT_FILL_RULES)

.PHONY: signoff-shared

signoff-shared: $(SIGNOFF_SHARED)

# The lanes run side by side, each in a make of its own with its log in
# build/signoff-lanes. Every lane runs to its end, and the target fails when
# any lane failed. The shell stops at a failing command, so a lane's exit
# code is caught before its status line is written.
signoff:
	$(MAKE) --no-print-directory signoff-shared low-power-place NUM_CORES=$(SIGNOFF_LANE_CORES_chain_1_0_to_1_3)
	@mkdir -p $(SIGNOFF_LANES_DIR)
	@for lane in $(SIGNOFF_LANES); do rm -f $(SIGNOFF_LANES_DIR)/$$lane.status; done
	@$(foreach lane,$(SIGNOFF_LANES),( start=$$(date +%s); code=0; \
	  $(MAKE) --no-print-directory $(SIGNOFF_LANE_TARGETS_$(lane)) NUM_CORES=$(SIGNOFF_LANE_CORES_$(lane)) \
	    SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" > $(SIGNOFF_LANES_DIR)/$(lane).log 2>&1 || code=$$?; \
	  echo "$$code $$(( $$(date +%s) - start ))" > $(SIGNOFF_LANES_DIR)/$(lane).status ) & ) wait
	@failed=0; for lane in $(SIGNOFF_LANES); do \
	  read code seconds < $(SIGNOFF_LANES_DIR)/$$lane.status || { code=unknown; seconds=0; }; \
	  echo "lane $$lane: exit $$code after $$seconds s"; \
	  grep -h "^SIGNOFF \|^make.*Error" $(SIGNOFF_LANES_DIR)/$$lane.log | sed 's/^/  /'; \
	  [ "$$code" = 0 ] || failed=1; \
	done; exit $$failed

signoff-1.0: $(FINAL_DEF) $(FINAL_GDS) scan xcheck equiv-final feed-check
	for script in $(CHECK_SCRIPTS); do LAYOUT_DEF=$(abspath $(FINAL_DEF)) RESULTS_DIR=$(FLOW_RESULTS) openroad -exit $$script; done
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) -D layout=$(FINAL_DEF) -D netlist=$(SYNTH_NETLIST) \
	  -D stream=$(patsubst $(CURDIR)/%,%,$(FINAL_GDS)) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-full

clean:
	rm -rf $(BUILD)/*

FORCE:
