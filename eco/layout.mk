# LAYOUT ECO
# The patched RTL is synthesized again, the registers whose next state
# changed are found by comparing the two netlists, and their fan-in cones are
# copied into the routed 1.0 database. Each step saves its own database, so a
# change to one step's script redoes only that step and the ones after it.
ECO_DIFF_DIR := $(ECO_DIR)/diff
ECO_REGISTERS := $(ECO_DIR)/changed_registers.txt
ECO_CONE := $(ECO_DIR)/cone.tcl
ECO_LOGS := $(ECO_DIR)/logs
ECO_REPORTS := $(ECO_DIR)/reports
ECO_TIMES := $(ECO_DIR)/times
ECO_NETLIST_ODB := $(ECO_WORK)/1_netlist.odb
ECO_PLACE_ODB := $(ECO_WORK)/2_place.odb
ECO_ROUTE_ODB := $(ECO_WORK)/3_route.odb
ECO_FILL_ODB := $(ECO_FLOW_RESULTS)/6_1_fill.odb
ECO_FILL_SDC := $(ECO_FLOW_RESULTS)/6_1_fill.sdc
ECO_TIMING_BEFORE := $(ECO_DIR)/timing_before.txt
ECO_TIMING_AFTER := $(ECO_DIR)/timing_after.txt
ECO_FIGURES := $(ECO_DIR)/figures.txt
ECO_EQUIV_DIR := $(ECO_DIR)/equiv
ECO_SCRIPTS := eco/eco_load.tcl

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_SRAM_CELLS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist
ECO_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(ECO_SRAM_CELLS),$(KIT_REF)/sg13g2_sram/lef/$(cell).lef)
ECO_CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# The router settings are read from the flow's configuration (flow_setting),
# so that the ECO routes and fills as the 1.0 flow did.
ECO_PNR_ENV = NUM_CORES=$(NUM_CORES) ECO_CORNERS="slow fast" ECO_SDC=$(FLOW_RESULTS)/6_final.sdc \
  ECO_REPORTS=$(ECO_REPORTS) ECO_FLOW_DIR=flow FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER)
ECO_HOLD_MARGIN ?= 0.0

ECO_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=eco \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(ECO_SYNTH_NETLIST) NUM_CORES=$(NUM_CORES)

ECO_TIME = /usr/bin/time -f %e -o $(ECO_TIMES)

.PHONY: eco-synth eco-diff eco-cone eco-netlist eco-place eco-route eco-fix eco-layout eco-figures eco-equiv \
  eco-frozen eco-frozen-check
eco-layout: $(ECO_FINAL_DEF) $(ECO_FIGURES)

# SYNTHESIS
eco-synth: $(ECO_SYNTH_NETLIST)

$(STAMPS)/eco-synth: $(ECO_DESIGN) FORCE
	$(call record_inputs,$(ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(SOLVE_MULTIPLIERS))

$(ECO_SYNTH_NETLIST): $(STAMPS)/eco-synth
	@mkdir -p $(ECO_SYNTH_DIR) $(ECO_TIMES)
	rm -f $@
	$(ECO_TIME)/1_synth $(SYNTH) $(ECO_SYNTH_DIR) constraints/wdf_func.sdc $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/area.txt

# CHANGED REGISTERS
# The comparison has to find a difference, so its self-test compares the 1.0
# netlist with itself and must fail.
eco-diff: $(ECO_REGISTERS)

$(STAMPS)/eco-diff: $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) FORCE
	$(call record_inputs,$(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) tools/eco_diff.sh tools/tools.mk,$(EQUIV_VERSION))

$(ECO_REGISTERS): $(STAMPS)/eco-diff
	@mkdir -p $(ECO_TIMES)
	rm -f $@
	$(ECO_TIME)/2_diff $(ECO_DIFF) $(SYNTH_NETLIST) $(ECO_SYNTH_NETLIST) $(ECO_DIFF_DIR) $@
	! $(ECO_DIFF) $(SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_DIR)/diff-self-test $(ECO_DIR)/self_test_registers.txt
	@echo "eco-diff self-test: PASS, equal netlists fail the stage"
	cat $@

# FAN-IN CONE
eco-cone: $(ECO_CONE)

$(STAMPS)/eco-cone: $(ECO_REGISTERS) FORCE
	$(call record_inputs,$(ECO_SYNTH_NETLIST) $(SYNTH_NETLIST) $(ECO_REGISTERS) eco/cone.py,)

$(ECO_CONE): $(STAMPS)/eco-cone
	@mkdir -p $(ECO_LOGS) $(ECO_TIMES)
	rm -f $@
	$(ECO_TIME)/3_cone python3 eco/cone.py --netlist $(ECO_SYNTH_NETLIST) --old $(SYNTH_NETLIST) \
	  --registers $(ECO_REGISTERS) $(addprefix --lef ,$(ECO_LEFS)) --liberty $(ECO_CELL_LIB) --out $@ \
	  | tee $(ECO_LOGS)/cone.log

# NETLIST EDIT
eco-netlist: $(ECO_NETLIST_ODB)

$(STAMPS)/eco-netlist: $(ECO_CONE) $(FINAL_ODB) FORCE
	$(call record_inputs,$(FINAL_ODB) $(ECO_CONE) eco/eco_netlist.tcl tools/tools.mk,$(PNR_VERSION))

$(ECO_NETLIST_ODB): $(STAMPS)/eco-netlist
	@mkdir -p $(ECO_WORK) $(ECO_LOGS) $(ECO_REPORTS) $(ECO_TIMES)
	rm -f $@
	ECO_START_ODB=$(FINAL_ODB) ECO_CONE=$(ECO_CONE) ECO_REPORTS=$(ECO_REPORTS) ECO_NETLIST_ODB=$@ \
	  $(ECO_TIME)/4_netlist $(PNR) -exit eco/eco_netlist.tcl 2>&1 | tee $(ECO_LOGS)/1_netlist.log

# PLACEMENT
eco-place: $(ECO_PLACE_ODB)

$(STAMPS)/eco-place: $(ECO_NETLIST_ODB) FORCE
	$(call record_inputs,$(ECO_NETLIST_ODB) $(ECO_REPORTS)/cells_added.txt eco/eco_place.tcl tools/tools.mk,$(PNR_VERSION))

$(ECO_PLACE_ODB): $(STAMPS)/eco-place
	rm -f $@
	ECO_NETLIST_ODB=$(ECO_NETLIST_ODB) ECO_ADDED=$(ECO_REPORTS)/cells_added.txt ECO_REPORTS=$(ECO_REPORTS) \
	  ECO_PLACE_ODB=$@ $(ECO_TIME)/5_place $(PNR) -exit eco/eco_place.tcl 2>&1 | tee $(ECO_LOGS)/2_place.log

# ROUTING
eco-route: $(ECO_ROUTE_ODB)

$(STAMPS)/eco-route: $(ECO_PLACE_ODB) FORCE
	$(call record_inputs,$(ECO_PLACE_ODB) $(ECO_REPORTS)/nets_touched.txt $(FLOW_RESULTS)/6_final.sdc \
	  eco/eco_route.tcl $(ECO_SCRIPTS) flow/fastroute.tcl flow/config.mk tools/tools.mk,$(PNR_VERSION) $(NUM_CORES))

$(ECO_ROUTE_ODB): $(STAMPS)/eco-route
	rm -f $@
	$(ECO_PNR_ENV) ECO_IN_ODB=$(ECO_PLACE_ODB) ECO_TOUCHED=$(ECO_REPORTS)/nets_touched.txt ECO_ROUTE_ODB=$@ \
	  $(ECO_TIME)/6_route $(PNR) -exit eco/eco_route.tcl 2>&1 | tee $(ECO_LOGS)/3_route.log

# TIMING REPAIR
# Setup and hold are checked at both corners on the routed database. Pins
# that miss hold get a delay cell, and a setup miss stops the stage.
eco-fix: $(ECO_FILL_ODB)

$(STAMPS)/eco-fix: $(ECO_ROUTE_ODB) FORCE
	$(call record_inputs,$(ECO_ROUTE_ODB) $(FLOW_RESULTS)/6_final.sdc eco/eco_fix.tcl $(ECO_SCRIPTS) \
	  flow/fastroute.tcl flow/config.mk tools/tools.mk,$(PNR_VERSION) $(NUM_CORES) $(ECO_HOLD_MARGIN))

$(ECO_FILL_ODB) $(ECO_FILL_SDC) &: $(STAMPS)/eco-fix
	@mkdir -p $(ECO_FLOW_RESULTS)
	rm -f $(ECO_FILL_ODB) $(ECO_FILL_SDC)
	$(ECO_PNR_ENV) ECO_IN_ODB=$(ECO_ROUTE_ODB) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_FILL_ODB=$(ECO_FILL_ODB) \
	  $(ECO_TIME)/7_fix $(PNR) -exit eco/eco_fix.tcl 2>&1 | tee $(ECO_LOGS)/4_fix.log
	cp $(FLOW_RESULTS)/6_final.sdc $(ECO_FILL_SDC)

# FINAL REPORT AND STREAM
$(STAMPS)/eco-final: $(ECO_FILL_ODB) FORCE
	$(call record_inputs,$(ECO_FILL_ODB) $(ECO_FILL_SDC) $(FLOW_FILES) tools/tools.mk,$(PNR_VERSION))

$(ECO_FINAL_ODB) $(ECO_FINAL_GDS) $(ECO_FINAL_NETLIST) $(ECO_FLOW_RESULTS)/6_final.sdc &: $(STAMPS)/eco-final
	rm -f $(ECO_FLOW_RESULTS)/6_[!1]*
	$(ECO_TIME)/8_final $(ECO_ORFS) do-6_report do-gds
	cp $(ECO_FILL_SDC) $(ECO_FLOW_RESULTS)/6_final.sdc

$(ECO_FINAL_DEF): $(ECO_FINAL_ODB)
	@mkdir -p $(@D)
	FINAL_ODB=$(ECO_FINAL_ODB) FINAL_DEF=$@ $(PNR) -exit flow/final_def.tcl

# FIGURES
# Slack before and after is measured by one script on both databases, with
# the 1.0 final constraints.
eco-figures: $(ECO_FIGURES)

$(STAMPS)/eco-timing-before: $(FINAL_ODB) FORCE
	$(call record_inputs,$(FINAL_ODB) $(FLOW_RESULTS)/6_final.sdc $(ECO_REGISTERS) eco/eco_timing.tcl $(ECO_SCRIPTS) tools/tools.mk,$(PNR_VERSION))

$(ECO_TIMING_BEFORE): $(STAMPS)/eco-timing-before
	$(ECO_PNR_ENV) ECO_IN_ODB=$(FINAL_ODB) ECO_REGISTERS=$(ECO_REGISTERS) ECO_TIMING_REPORT=$@ \
	  $(PNR) -exit eco/eco_timing.tcl > $(ECO_LOGS)/timing_before.log 2>&1

$(STAMPS)/eco-timing-after: $(ECO_FINAL_ODB) FORCE
	$(call record_inputs,$(ECO_FINAL_ODB) $(FLOW_RESULTS)/6_final.sdc $(ECO_REGISTERS) eco/eco_timing.tcl $(ECO_SCRIPTS) tools/tools.mk,$(PNR_VERSION))

$(ECO_TIMING_AFTER): $(STAMPS)/eco-timing-after
	$(ECO_PNR_ENV) ECO_IN_ODB=$(ECO_FINAL_ODB) ECO_REGISTERS=$(ECO_REGISTERS) ECO_TIMING_REPORT=$@ \
	  $(PNR) -exit eco/eco_timing.tcl > $(ECO_LOGS)/timing_after.log 2>&1

$(STAMPS)/eco-figures: $(FINAL_DEF) $(ECO_FINAL_DEF) $(ECO_TIMING_BEFORE) $(ECO_TIMING_AFTER) FORCE
	$(call record_inputs,$(FINAL_DEF) $(ECO_FINAL_DEF) $(ECO_TIMING_BEFORE) $(ECO_TIMING_AFTER) $(wildcard $(ECO_TIMES)/*) \
	  $(ECO_REPORTS)/placement.txt eco/eco_figures.py,)

$(ECO_FIGURES): $(STAMPS)/eco-figures
	python3 eco/eco_figures.py --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) --before $(ECO_TIMING_BEFORE) \
	  --after $(ECO_TIMING_AFTER) --times $(ECO_TIMES) --placement $(ECO_REPORTS)/placement.txt \
	  --lists $(ECO_DIR)/lists --out $@

# EQUIVALENCE
# The hand-off netlist of the ECO is proved equal to the patched RTL, with the
# stages of the ECO synthesis as hints.
ECO_HANDOFF_NETLIST := $(ECO_VIEWS_DIR)/wdf.v

eco-equiv: $(ECO_EQUIV_DIR)/passed

$(STAMPS)/eco-equiv: eco-views FORCE
	$(call record_inputs,$(ECO_HANDOFF_NETLIST) $(ECO_RTL_FILES) $(EQUIV_JOB) tools/tools.mk,$(EQUIV_VERSION))

$(ECO_EQUIV_DIR)/passed: $(STAMPS)/eco-equiv
	rm -f $@
	SYNTH_STAGES=$(CURDIR)/$(ECO_SYNTH_DIR)/stages $(EQUIV) $(ECO_HANDOFF_NETLIST) $(ECO_EQUIV_DIR) \
	  $(ECO_RTL_FILES) 2>&1 | tee $(ECO_DIR)/equiv.log
	touch $@

# FROZEN EXCEPTIONS
# The cells that the ECO removes are written between the marker comments of
# the sign-off configuration's [frozen] table. The check fails when the
# committed list differs, and its self-test drops one name.
eco-frozen: $(ECO_FINAL_DEF) $(FINAL_DEF)
	python3 eco/frozen_list.py --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) --config $(ECO_CONFIG)

eco-frozen-check: $(ECO_FINAL_DEF) $(FINAL_DEF)
	python3 eco/frozen_list.py --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) --config $(ECO_CONFIG) --check
	python3 eco/frozen_list.py --start $(FINAL_DEF) --final $(ECO_FINAL_DEF) --config $(ECO_CONFIG) --self-test
