# HAND-OFF VIEW CHECKS
# Each check runs on the views and then in its self-test, which plants one
# fault in a copy of a view and passes only if the check catches it.
VIEW_CHECKS_DIR ?= $(BUILD)/view-checks
VIEW_DEF ?= $(FINAL_DEF)
VIEW_CELLS ?= flow
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEW_LIMITS ?= signoff/wdf.limits.toml
VIEW_CONFIG ?= flow/config.mk

ECO_VIEW_CHECKS_DIR := $(ECO_DIR)/view-checks

.PHONY: view-checks view-checks-only view-liberty view-lef view-gds view-sdc view-spef eco-view-checks
.NOTPARALLEL: view-checks-only

view-checks: views
	$(MAKE) --no-print-directory view-checks-only

view-checks-only: view-liberty view-lef view-gds view-sdc view-spef

# The same checks on the views of release 1.1, in a folder of their own
eco-view-checks: eco-views
	$(MAKE) --no-print-directory view-checks-only VIEWS_DIR=$(ECO_VIEWS_DIR) VIEW_DEF=$(ECO_FINAL_DEF) \
	  VIEW_CHECKS_DIR=$(ECO_VIEW_CHECKS_DIR)

# The timing model against the routed netlist, at both corners
view-liberty:
	python3 scripts/views/check_liberty.py --limits $(VIEW_LIMITS) --views $(VIEWS_DIR) --cells $(VIEW_CELLS) --work $(VIEW_CHECKS_DIR)/liberty
	python3 scripts/views/check_liberty.py --limits $(VIEW_LIMITS) --self-test --views $(VIEWS_DIR) --cells $(VIEW_CELLS) --work $(VIEW_CHECKS_DIR)/liberty-self-test

view-lef:
	python3 scripts/views/check_lef.py --views $(VIEWS_DIR) --def $(VIEW_DEF) --config $(VIEW_CONFIG)
	python3 scripts/views/check_lef.py --self-test --views $(VIEWS_DIR) --def $(VIEW_DEF) --config $(VIEW_CONFIG) \
	  --work $(VIEW_CHECKS_DIR)/lef-self-test

view-gds:
	$(KLAYOUT_PYTHON) scripts/views/check_gds.py --views $(VIEWS_DIR) --def $(VIEW_DEF)
	$(KLAYOUT_PYTHON) scripts/views/check_gds.py --self-test --views $(VIEWS_DIR) --def $(VIEW_DEF) --work $(VIEW_CHECKS_DIR)/gds-self-test

view-sdc:
	python3 scripts/views/check_sdc.py --limits $(VIEW_LIMITS) --views $(VIEWS_DIR) --cells $(VIEW_CELLS) --work $(VIEW_CHECKS_DIR)/sdc
	python3 scripts/views/check_sdc.py --limits $(VIEW_LIMITS) --self-test --views $(VIEWS_DIR) --cells $(VIEW_CELLS) --work $(VIEW_CHECKS_DIR)/sdc-self-test

# A timer reads the netlist and the SPEF without a warning
view-spef:
	python3 scripts/views/check_spef.py --views $(VIEWS_DIR) --cells $(VIEW_CELLS) --work $(VIEW_CHECKS_DIR)/spef
	python3 scripts/views/check_spef.py --self-test --views $(VIEWS_DIR) --cells $(VIEW_CELLS) --work $(VIEW_CHECKS_DIR)/spef-self-test
