LOW_POWER_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
# Release 1.4 runs the base grade's scripts, constraints and settings.
include $(abspath $(LOW_POWER_CONFIG_DIR)/../flow/config.mk)
