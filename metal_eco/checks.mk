# OWN CHECKS ON THE RELEASE 1.3 LAYOUT
# The scan chains and the slice plan are those of release 1.0. A spare
# flip-flop stays off the chains unless the change stitches it, and such a
# change would need a chain file of its own.
.PHONY: metal-eco-scan metal-eco-xcheck metal-eco-feed-check metal-eco-targets metal-eco-spare-check

metal-eco-scan: $(METAL_ECO_FINAL_DEF)
	python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --netlist $(METAL_ECO_FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt --work $(METAL_ECO_DIR)/scan
	python3 scripts/scan_shift.py --simulator "$(SCAN_SIM)" --self-test --netlist $(METAL_ECO_FINAL_NETLIST) --chains $(FLOW_RESULTS)/scan_chains.txt --work $(METAL_ECO_DIR)/scan-self-test

metal-eco-xcheck: $(METAL_ECO_FINAL_DEF) $(METAL_ECO_DESIGN)
	$(XCHECK) --netlist $(METAL_ECO_FINAL_NETLIST) --sources $(METAL_ECO_SRC) --work $(METAL_ECO_DIR)/xcheck
	$(XCHECK) --self-test --netlist $(METAL_ECO_FINAL_NETLIST) --work $(METAL_ECO_DIR)/xcheck-self-test

metal-eco-feed-check: $(METAL_ECO_FINAL_DEF)
	python3 scripts/feed_points.py --def $(METAL_ECO_FINAL_DEF) --check

metal-eco-targets: $(METAL_ECO_FINAL_DEF)
	for script in $(CHECK_SCRIPTS); do LAYOUT_DEF=$(abspath $(METAL_ECO_FINAL_DEF)) RESULTS_DIR=$(FLOW_RESULTS) openroad -exit $$script; done

# SPARE CELLS
# The spares are checked against the final DEF of release 1.2: the used ones
# must be wholly connected, and the rest must be tied as before. The reach
# left to the unused spares is reported, not judged. An input of a used spare
# that stays low on purpose (an inverter whose output gives a constant 1) is
# named in METAL_ECO_KEPT_TIES as INSTANCE/PIN, or the check fails on it.
METAL_ECO_KEPT_TIES :=
METAL_ECO_SPARE_ARGS = --def $(METAL_ECO_FINAL_DEF) --reference $(METAL_ECO_START_DEF) \
  $(addprefix --keep-tied ,$(METAL_ECO_KEPT_TIES))
METAL_ECO_SPARE_INPUTS = $(METAL_ECO_FINAL_DEF) $(METAL_ECO_START_DEF) metal_eco/check_spares.py tapeout/check_spares.py

$(METAL_ECO_SPARE_LIST): $(METAL_ECO_SPARE_INPUTS)
	@mkdir -p $(@D)
	python3 metal_eco/check_spares.py $(METAL_ECO_SPARE_ARGS) --write-list $@

metal-eco-spare-check: $(METAL_ECO_SPARE_INPUTS)
	@mkdir -p $(METAL_ECO_DIR)
	python3 metal_eco/check_spares.py $(METAL_ECO_SPARE_ARGS) --reach-list $(METAL_ECO_DIR)/spare_reach.txt
	python3 metal_eco/check_spares.py $(METAL_ECO_SPARE_ARGS) --self-test --work $(METAL_ECO_DIR)/spare-check-self-test
