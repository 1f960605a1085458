GRADE_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
# The 165 MHz grade runs the base grade's scripts and settings on its own
# constraints.
export SDC_FILE := $(abspath $(GRADE_CONFIG_DIR)/../constraints/wdf_165_func.sdc)

include $(abspath $(GRADE_CONFIG_DIR)/../flow/config.mk)
