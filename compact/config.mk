COMPACT_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

# DESIGN
# Release 3.0 runs the base grade's settings and scripts, except for the
# outline, the macro and pin placement and the density, which follow from
# the chip's smaller slot.
include $(abspath $(COMPACT_CONFIG_DIR)/../flow/config.mk)

# FLOORPLAN
# The chip gives the block a slot of 1,700 x 850 um. The die is the largest
# one twice as wide as tall inside it on the 0.48 um site and 0.42 um track
# grids (1,443,640 um2), and the core keeps the base grade's margins in whole
# sites and rows. The starting utilization is what the slot leaves (66.7%
# with 443,243 um2 of cells and 480,136 um2 of SRAMs), not the 53% rule of
# the outline of releases 1.0 to 2.1. The target check holds the cells
# between it and 80%, since the tree, hold and repair buffers, spares and
# ties take the routed layout to about 78%.
export DIE_AREA = 0 0 1699.2 849.6
export CORE_AREA = 10.08 11.34 1689.12 835.38
export CORE_UTILIZATION = 66
export UTILIZATION_CEILING = 80
export FLOORPLAN_RULES = $(COMPACT_CONFIG_DIR)/floorplan_rules.tcl
export IO_CONSTRAINTS = $(COMPACT_CONFIG_DIR)/pins.tcl

# MACROS
# The history channel's height and the two gaps come from the global route of
# the first floorplans (specification, "Compact derivative (release 3.0)").
export MACRO_PLACEMENT_TCL = $(COMPACT_CONFIG_DIR)/macro_place.tcl
export HISTORY_CHANNEL = 60
export HISTORY_UPPER_GAP = 48
export HISTORY_EAST_CHANNEL = 30

# POWER GRID
export TAPCELL_TCL = $(COMPACT_CONFIG_DIR)/tapcell.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(COMPACT_CONFIG_DIR)/place.tcl
export PLACE_DENSITY = 0.70

# GLOBAL ROUTE
export FASTROUTE_TCL = $(COMPACT_CONFIG_DIR)/fastroute.tcl
