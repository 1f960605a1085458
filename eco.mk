# RELEASE 1.1
# The functional change of release 1.1 is an ECO on the routed database of
# release 1.0. The RTL, model, case and testbench changes are a patch that is
# applied to a copy in the build folder, so that the release 1.0 sources stay
# as they are and `make signoff` still rebuilds the 1.0 database.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/wdf_1_1.patch
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SYNTH_DIR := $(ECO_DIR)/syn
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/wdf.v
ECO_WORK := $(ECO_DIR)/layout
ECO_FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/wdf/eco
ECO_FINAL_ODB := $(ECO_FLOW_RESULTS)/6_final.odb
ECO_FINAL_GDS := $(ECO_FLOW_RESULTS)/6_final.gds
ECO_FINAL_NETLIST := $(ECO_FLOW_RESULTS)/6_final.v
ECO_FINAL_DEF := $(ECO_DIR)/final/wdf.def
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_CONFIG := signoff/wdf_eco.toml

include eco/function.mk
include eco/layout.mk

# SIGN-OFF OF RELEASE 1.1
# The project's own checks run on the ECO layout as on release 1.0. The scan
# chains and the slice plan are those of release 1.0, which the ECO keeps.
.PHONY: eco eco-signoff eco-scan eco-xcheck eco-feed-check

eco: eco-signoff eco-view-checks

eco-scan: $(ECO_FINAL_DEF)
	python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --netlist $(ECO_FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt --work $(ECO_DIR)/scan
	python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --self-test --netlist $(ECO_FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt --work $(ECO_DIR)/scan-self-test

eco-xcheck: $(ECO_FINAL_DEF) $(ECO_DESIGN)
	$(XCHECK) --netlist $(ECO_FINAL_NETLIST) --sources $(ECO_SRC) --work $(ECO_DIR)/xcheck
	$(XCHECK) --self-test --netlist $(ECO_FINAL_NETLIST) --work $(ECO_DIR)/xcheck-self-test

eco-feed-check: $(ECO_FINAL_DEF)
	python3 scripts/feed_points.py --def $(ECO_FINAL_DEF) --check

eco-signoff: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS) $(ECO_DESIGN) eco-scan eco-xcheck eco-equiv eco-feed-check eco-frozen-check
	for script in $(CHECK_SCRIPTS); do LAYOUT_DEF=$(abspath $(ECO_FINAL_DEF)) RESULTS_DIR=$(FLOW_RESULTS) openroad -exit $$script; done
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-eco

# LAYOUT PICTURE
# The picture of the ECO layout, drawn as that of release 1.0 is.
.PHONY: eco-picture

eco-picture: $(ECO_FINAL_DEF)
	LAYOUT_DEF=$(abspath $(ECO_FINAL_DEF)) LAYOUT_IMAGE=$(abspath $(ECO_DIR))/layout_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit scripts/layout_picture.tcl
	convert $(ECO_DIR)/layout_full.png -resize 1200x -colors 256 PNG8:$(ECO_DIR)/layout.png
