# LAYOUT OF RELEASE 2.1
# This file is run as a make of its own from low_power_165.mk. It includes the
# make rules of the 165 MHz grade with the release 1.4 sources and release
# 2.1's limits, sign-off configuration and folders in place of the grade's, so
# that release 2.1 is synthesized, laid out, prepared for tape-out, checked
# and signed off by the same rules and constraints. Its targets keep the
# grade's names.
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := grade-165-layout

include tools/tools.mk
include stages.mk

ifeq ($(RTL_FILES),)
$(error RTL_FILES is not set, run this file through low_power_165.mk)
endif

NUM_CORES ?= 4
BUILD := build
STAMPS := $(BUILD)/low_power_165/stamps
FLOW_WORK := $(CURDIR)/$(BUILD)/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/wdf/base
VIEWS_DIR := $(BUILD)/views
FLOW_FILES := $(shell find flow -type f ! -path '*/__pycache__/*' ! -name views.tcl | sort)
CHECK_SCRIPTS := scripts/check_targets.tcl scripts/check_slices.tcl
ECO_SCRIPTS := eco/eco_load.tcl

include handoff.mk

# RELEASE 1.4 SOURCES AT THE GRADE'S CLOCK
# The patched copy of release 1.4 is made by low_power.mk, and every file
# that the release 1.0 layout gives (floorplan pin plan, abstract) is built
# there first. The grade's own rule writes the design description from that
# of the copy, with the grade's period and constraints.
override METAL_ECO_SRC := $(BUILD)/low_power/src
override METAL_ECO_DESIGN := $(BUILD)/low_power/source.json
override METAL_ECO_RTL_FILES := $(addprefix $(METAL_ECO_SRC)/,$(RTL_FILES))
override GRADE_DIR := $(BUILD)/low_power_165
override GRADE_DESIGN := $(BUILD)/low_power_165/design.json
override GRADE_LIMITS := signoff/wdf_165_low_power.limits.toml
override GRADE_FLOW_CONFIG := low_power_165/config.mk
override GRADE_FILES := low_power_165/config.mk grade_165/config.mk $(FLOW_FILES)
override GRADE_CONFIG := signoff/wdf_165_low_power.toml
override GRADE_DENSITY_CONFIG := signoff/wdf_165_low_power_density.toml
override GRADE_SIGNOFF := $(BUILD)/signoff-low-power-165

include grade_165.mk

FORCE:
