LOW_POWER_165_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
# Release 2.1 runs the 165 MHz grade's constraints and the base grade's
# scripts and settings, as release 2.0 does.
include $(abspath $(LOW_POWER_165_CONFIG_DIR)/../grade_165/config.mk)
