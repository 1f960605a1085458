# TAPE-OUT PREPARATION OF THE 165 MHZ GRADE
# This file is run as a make of its own from grade_165/tapeout.mk. It
# includes the spare and fill stages of release 1.2 with the grade's folders
# and its routed database in place of those of release 1.1.
SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := tapeout-fill

include tools/tools.mk
include stages.mk

ifeq ($(GRADE_DIR),)
$(error GRADE_DIR is not set, run this file through grade_165/tapeout.mk)
endif

STAMPS := $(GRADE_DIR)/stamps
TAPEOUT_DIR := $(GRADE_DIR)/tapeout
TAPEOUT_WORK := $(TAPEOUT_DIR)/layout
TAPEOUT_REPORTS := $(TAPEOUT_DIR)/reports
TAPEOUT_LOGS := $(TAPEOUT_DIR)/logs
TAPEOUT_TIMES := $(TAPEOUT_DIR)/times
TAPEOUT_TIME = /usr/bin/time -f %e -o $(TAPEOUT_TIMES)
TAPEOUT_SPARES_ODB := $(TAPEOUT_WORK)/1_spares.odb
TAPEOUT_FILL_ODB := $(TAPEOUT_FLOW_RESULTS)/6_1_fill.odb
TAPEOUT_FILL_SDC := $(TAPEOUT_FLOW_RESULTS)/6_1_fill.sdc
TAPEOUT_FINAL_DEF := $(TAPEOUT_DIR)/final/wdf.def
TAPEOUT_SPARE_LIST := $(TAPEOUT_DIR)/spares.txt

# The fill stage copies the final constraints of the layout it starts from,
# which for the grade is its own routed layout.
ECO_FLOW_RESULTS := $(GRADE_FLOW_RESULTS)

include tapeout/spares.mk
include tapeout/fill.mk

FORCE:
