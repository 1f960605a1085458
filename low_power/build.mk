# LAYOUT OF RELEASE 1.4
# This file is run as a make of its own from low_power.mk. It includes the
# make rules of the 165 MHz grade with the release 1.4 sources, constraints,
# flow configuration and folders in place of the grade's, so that release 1.4
# is synthesized, laid out, prepared for tape-out, checked and signed off by
# the same rules. Its targets keep the grade's names.
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := grade-165-layout

include tools/tools.mk
include stages.mk

ifeq ($(RTL_FILES),)
$(error RTL_FILES is not set, run this file through low_power.mk)
endif

NUM_CORES ?= 4
BUILD := build
STAMPS := $(BUILD)/low_power/stamps
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/wdf/base
VIEWS_DIR := $(BUILD)/views
FLOW_FILES := $(shell find flow -type f ! -path '*/__pycache__/*' ! -name views.tcl | sort)
CHECK_SCRIPTS := scripts/check_targets.tcl scripts/check_slices.tcl
ECO_SCRIPTS := eco/eco_load.tcl

include handoff.mk

# RELEASE 1.4 IN PLACE OF THE GRADE
# The patched copy and the design description are made by low_power.mk, and
# every file that the release 1.0 layout gives (floorplan pin plan, abstract)
# is built there first.
override METAL_ECO_SRC := $(BUILD)/low_power/src
override METAL_ECO_DESIGN := $(BUILD)/low_power/source.json
override METAL_ECO_RTL_FILES := $(addprefix $(METAL_ECO_SRC)/,$(RTL_FILES))
override GRADE_DIR := $(BUILD)/low_power
override GRADE_DESIGN := $(BUILD)/low_power/design.json
override GRADE_LIMITS := signoff/wdf_low_power.limits.toml
override GRADE_SDC := constraints/wdf_func.sdc
override GRADE_SDC_FILES := $(filter-out constraints/wdf_165_%,$(sort $(wildcard constraints/*.sdc)))
override GRADE_FLOW_CONFIG := low_power/config.mk
override GRADE_FILES := low_power/config.mk $(sort $(wildcard low_power/*.tcl)) $(FLOW_FILES)
override GRADE_CONFIG := signoff/wdf_low_power.toml
override GRADE_DENSITY_CONFIG := signoff/wdf_low_power_density.toml
override GRADE_MODES := signoff/wdf_layout.toml
override GRADE_SIGNOFF := $(BUILD)/signoff-low-power

include grade_165.mk

FORCE:
