# LAYOUT OF RELEASE 3.0
# This file is run as a make of its own from compact.mk. It includes the make
# rules of the 165 MHz grade with the release 1.4 sources and constraints and
# release 3.0's flow configuration, limits and folders in place of the
# grade's, so that release 3.0 is synthesized, laid out and prepared for
# tape-out by the same rules. Its views, own checks and sign-off differ where
# the new outline and pin positions make them differ.
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := grade-165-layout

include tools/tools.mk
include stages.mk

ifeq ($(RTL_FILES),)
$(error RTL_FILES is not set, run this file through compact.mk)
endif

NUM_CORES ?= 4
BUILD := build
STAMPS := $(BUILD)/compact/stamps
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/wdf/base
VIEWS_DIR := $(BUILD)/views
FLOW_FILES := $(shell find flow -type f ! -path '*/__pycache__/*' ! -name views.tcl | sort)
CHECK_SCRIPTS := scripts/check_targets.tcl scripts/check_slices.tcl
ECO_SCRIPTS := eco/eco_load.tcl

include handoff.mk

# RELEASE 1.4 ON THE COMPACT OUTLINE
# The patched copy of release 1.4 and release 3.0's design description are
# made by compact.mk, and the release 1.0 floorplan and abstract, which the
# views are compared with, are built there first. The pin plan and pin
# tables are release 3.0's own.
override METAL_ECO_SRC := $(BUILD)/low_power/src
override METAL_ECO_DESIGN := $(BUILD)/low_power/source.json
override METAL_ECO_RTL_FILES := $(addprefix $(METAL_ECO_SRC)/,$(RTL_FILES))
override GRADE_DIR := $(BUILD)/compact
override GRADE_DESIGN := $(BUILD)/compact/design.json
override GRADE_LIMITS := signoff/wdf_compact.limits.toml
override GRADE_SDC := constraints/wdf_func.sdc
override GRADE_SDC_FILES := $(filter-out constraints/wdf_165_%,$(sort $(wildcard constraints/*.sdc)))
override GRADE_FLOW_CONFIG := compact/config.mk
override GRADE_FILES := compact/config.mk $(filter-out compact/floorplan_rules.tcl,$(sort $(wildcard compact/*.tcl))) \
  $(FLOW_FILES)
override GRADE_CONFIG := signoff/wdf_compact.toml
override GRADE_DENSITY_CONFIG := signoff/wdf_compact_density.toml
override GRADE_MODES := signoff/wdf_layout.toml
override GRADE_SIGNOFF := $(BUILD)/signoff-compact
override PIN_PLAN := $(CURDIR)/$(BUILD)/compact/flow/reports/ihp-sg13g2/wdf/base/pin_order.txt
override PIN_TABLES := pin tables of release 3.0

include grade_165.mk

FORCE:

.PHONY: compact-lef-check compact-feed-check compact-own-checks compact-signoff compact-density \
  compact-targets-self-test

# ABSTRACT
# Pin names, directions, layers, edges and order must equal those of release
# 1.0. The outline and positions are release 3.0's own.
compact-lef-check: grade-165-views $(VIEWS_DIR)/wdf.lef
	python3 scripts/views/compare_lef.py --reference $(VIEWS_DIR)/wdf.lef --lef $(GRADE_VIEWS_DIR)/wdf.lef --order-only
	python3 scripts/views/compare_lef.py --reference $(VIEWS_DIR)/wdf.lef --lef $(GRADE_VIEWS_DIR)/wdf.lef --order-only \
	  --self-test --work $(GRADE_DIR)/lef-compare-self-test

# OWN CHECKS
# The feed points of the chip grid on the new outline stand in release
# 3.0's own block configuration. The target check runs with release 3.0's
# floorplan rules, and once on the placed layout of release 1.4, which it
# must fail.
compact-feed-check: $(GRADE_FINAL_DEF)
	python3 scripts/feed_points.py --def $(GRADE_FINAL_DEF) --config signoff/wdf_compact_block.toml --check

compact-targets-self-test: $(GRADE_PLACED_DEF)
	! LAYOUT_CONFIG=$(CURDIR)/$(GRADE_FLOW_CONFIG) PLACED_DEF=$(CURDIR)/$(BUILD)/low_power/flow/results/ihp-sg13g2/wdf/base/3_place.odb.def \
	  openroad -exit scripts/check_targets.tcl > $(GRADE_DIR)/targets-self-test.log 2>&1
	grep -c "^FAIL" $(GRADE_DIR)/targets-self-test.log

compact-own-checks: grade-165-scan grade-165-xcheck grade-165-equiv compact-feed-check grade-165-targets \
  grade-165-spare-check

# SIGN-OFF
compact-signoff: $(GRADE_FINAL_DEF) $(GRADE_FINAL_GDS) $(GRADE_DESIGN) $(GRADE_SYNTH_NETLIST) compact-own-checks
	signoff run $(GRADE_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(GRADE_SIGNOFF)

compact-density: $(GRADE_FINAL_DEF) $(GRADE_FINAL_GDS) $(GRADE_DESIGN)
	signoff run $(GRADE_DENSITY_CONFIG) -j $(NUM_CORES) --only drc --out $(BUILD)/signoff-compact-density
