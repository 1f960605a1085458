# RELEASE 2.0
# The 165 MHz speed grade is a new layout of the release 1.3 function on the
# same outline and pins. Its RTL is the copy that carries the release 1.1 and
# 1.3 patches (metal_eco/function.mk), synthesized and laid out again at the
# faster clock by the base grade's flow scripts with the grade's own
# constraints, in a flow folder of its own.
GRADE_DIR := $(BUILD)/grade_165
GRADE_SRC := $(METAL_ECO_SRC)
GRADE_DESIGN := $(GRADE_DIR)/design.json
GRADE_LIMITS := signoff/wdf_165.limits.toml
GRADE_RTL_FILES = $(METAL_ECO_RTL_FILES)
GRADE_SDC := constraints/wdf_165_func.sdc
GRADE_SDC_FILES := constraints/wdf_clocks.sdc constraints/wdf_ports.sdc $(sort $(wildcard constraints/wdf_165_*.sdc))
GRADE_FLOW_CONFIG := grade_165/config.mk
GRADE_FILES := $(GRADE_FLOW_CONFIG) $(FLOW_FILES)
GRADE_SYNTH_DIR := $(GRADE_DIR)/syn
GRADE_SYNTH_NETLIST := $(GRADE_SYNTH_DIR)/wdf.v
GRADE_FLOW_WORK := $(CURDIR)/$(GRADE_DIR)/flow
GRADE_FLOW_RESULTS := $(GRADE_FLOW_WORK)/results/ihp-sg13g2/wdf/base
GRADE_FLOW_LOGS := $(GRADE_FLOW_WORK)/logs/ihp-sg13g2/wdf/base
GRADE_FLOW_REPORTS := $(GRADE_FLOW_WORK)/reports/ihp-sg13g2/wdf/base
GRADE_PLACED_DEF := $(GRADE_FLOW_RESULTS)/3_place.odb.def
GRADE_PLACED_NETLIST := $(GRADE_FLOW_RESULTS)/3_place.odb.v
GRADE_ROUTED_ODB := $(GRADE_FLOW_RESULTS)/6_final.odb
GRADE_ROUTED_DEF := $(GRADE_DIR)/routed/wdf.def
GRADE_CHAINS := $(GRADE_FLOW_RESULTS)/scan_chains.txt
GRADE_TIMES := $(GRADE_DIR)/times
GRADE_TIME = /usr/bin/time -f %e -o $(GRADE_TIMES)

GRADE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(GRADE_FLOW_CONFIG) WORK_HOME=$(GRADE_FLOW_WORK) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(GRADE_SYNTH_NETLIST) NUM_CORES=$(NUM_CORES)

.PHONY: grade-165 grade-165-src grade-165-synth grade-165-floorplan grade-165-place grade-165-route \
  grade-165-eco grade-165-layout grade-165-check grade-165-early grade-165-early-netlist

# SOURCES
# The design description of release 1.3 with the grade's clock period and
# flow files. The testbench takes the period from it, so the workload run
# that gives the power runs at 165 MHz.
grade-165-src: $(GRADE_DESIGN)

$(GRADE_DESIGN): $(METAL_ECO_DESIGN) $(GRADE_LIMITS) grade_165/design_json.py
	python3 grade_165/design_json.py --base $(METAL_ECO_DESIGN) --limits $(GRADE_LIMITS) \
	  --config $(GRADE_FLOW_CONFIG) --sdc $(GRADE_SDC) --out $@

# SYNTHESIS

grade-165-synth: $(GRADE_SYNTH_NETLIST)

$(STAMPS)/grade-165-synth: $(GRADE_DESIGN) FORCE
	$(call record_inputs,$(GRADE_RTL_FILES) $(GRADE_SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(SOLVE_MULTIPLIERS))

$(GRADE_SYNTH_NETLIST): $(STAMPS)/grade-165-synth
	@mkdir -p $(GRADE_SYNTH_DIR) $(GRADE_TIMES)
	rm -f $@
	$(GRADE_TIME)/1_synth $(SYNTH) $(GRADE_SYNTH_DIR) $(GRADE_SDC) $(GRADE_RTL_FILES) 2>&1 | tee $(GRADE_SYNTH_DIR)/synth.log
	cat $(GRADE_SYNTH_DIR)/area.txt

# FLOORPLAN AND PLACEMENT
grade-165-floorplan: $(GRADE_FLOW_RESULTS)/2_floorplan.odb

$(STAMPS)/grade-165-floorplan: $(GRADE_SYNTH_NETLIST) FORCE
	$(call record_inputs,$(GRADE_SYNTH_NETLIST) $(GRADE_SDC_FILES) $(GRADE_FILES) tools/tools.mk,$(PNR_VERSION))

$(GRADE_FLOW_RESULTS)/2_floorplan.odb: $(STAMPS)/grade-165-floorplan
	@mkdir -p $(GRADE_TIMES)
	rm -rf $(GRADE_FLOW_WORK)
	$(GRADE_TIME)/2_floorplan $(GRADE_ORFS) floorplan

grade-165-place: $(GRADE_PLACED_DEF) $(GRADE_PLACED_NETLIST)

$(STAMPS)/grade-165-place: $(GRADE_FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call record_inputs,$(STAMPS)/grade-165-floorplan $(GRADE_SDC_FILES) $(GRADE_FILES) tools/tools.mk,$(PNR_VERSION))

GRADE_PLACE_KEEP := $(foreach file,1_2_yosys.v 1_2_yosys.sdc 1_synth.odb 1_synth.sdc 2_floorplan.odb 2_floorplan.sdc,-o $(GRADE_FLOW_RESULTS)/$(file))

$(GRADE_PLACED_DEF) $(GRADE_PLACED_NETLIST) &: $(STAMPS)/grade-165-place
	rm -f $(GRADE_FLOW_RESULTS)/3_*
	$(GRADE_TIME)/3_place $(GRADE_ORFS) $(GRADE_PLACE_KEEP) place
	$(GRADE_ORFS) $(GRADE_PLACE_KEEP) 3_place.odb.def 3_place.odb.v

# The placed layout is held to the same floorplan, grid and constraint
# checks as the base grade's.
grade-165-check: $(GRADE_PLACED_DEF)
	CONSTRAINT_PREFIX=wdf_165 PLACED_DEF=$(GRADE_PLACED_DEF) openroad -exit .ci/check_layout.tcl 2>&1 \
	  | tee $(GRADE_DIR)/layout_check.log
	! grep -E "unconstrained endpoint|not found" $(GRADE_DIR)/layout_check.log
	! grep -E "(WARNING|ERROR) PDN" $(GRADE_FLOW_LOGS)/2_4_floorplan_pdn.log
	for script in $(CHECK_SCRIPTS); do LAYOUT_CONFIG=$(CURDIR)/$(GRADE_FLOW_CONFIG) PLACED_DEF=$(GRADE_PLACED_DEF) \
	  RESULTS_DIR=$(GRADE_FLOW_RESULTS) openroad -exit $$script; done

# CI holds the grade's constraints to its limits on the synthesized netlist.
grade-165-early-netlist: $(GRADE_SYNTH_NETLIST)
	signoff run $(GRADE_CONFIG) -j $(NUM_CORES) --early $(GRADE_SYNTH_NETLIST) --out $(GRADE_DIR)/signoff-early-netlist

grade-165-early: $(GRADE_PLACED_DEF)
	signoff run $(GRADE_CONFIG) -j $(NUM_CORES) --early $(GRADE_PLACED_DEF) --out $(GRADE_DIR)/signoff-early

# CLOCK TREE AND ROUTING
grade-165-route: $(GRADE_ROUTED_DEF)

$(STAMPS)/grade-165-route: $(GRADE_PLACED_DEF) FORCE
	$(call record_inputs,$(STAMPS)/grade-165-place $(GRADE_SDC_FILES) $(GRADE_FILES) tools/tools.mk,$(PNR_VERSION))

GRADE_ROUTE_KEEP := $(GRADE_PLACE_KEEP) $(foreach file,3_place.odb 3_place.sdc,-o $(GRADE_FLOW_RESULTS)/$(file))

$(GRADE_ROUTED_ODB) $(GRADE_FLOW_RESULTS)/6_final.sdc &: $(STAMPS)/grade-165-route
	rm -f $(GRADE_FLOW_RESULTS)/[456]_*
	$(GRADE_TIME)/4_route $(GRADE_ORFS) $(GRADE_ROUTE_KEEP) finish

$(GRADE_ROUTED_DEF): $(GRADE_ROUTED_ODB)
	@mkdir -p $(@D)
	FINAL_ODB=$(GRADE_ROUTED_ODB) FINAL_DEF=$@ $(PNR) -exit flow/final_def.tcl

# TIMING ECO
# The last violations of the routed database are mended by the ECO stage of
# release 1.1: a delay cell in front of each data pin that misses hold at
# either corner, and a stop on any setup miss.
GRADE_ECO_DIR := $(GRADE_DIR)/eco
GRADE_ECO_ODB := $(GRADE_ECO_DIR)/fixed.odb
GRADE_HOLD_MARGIN ?= 0.0
GRADE_ECO_ENV = NUM_CORES=$(NUM_CORES) ECO_CORNERS="slow fast" ECO_SDC=$(GRADE_FLOW_RESULTS)/6_final.sdc \
  ECO_REPORTS=$(GRADE_ECO_DIR)/reports ECO_FLOW_DIR=flow FILL_CELLS="$(call flow_setting,FILL_CELLS)" \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER)

grade-165-eco: $(GRADE_ECO_ODB)

$(STAMPS)/grade-165-eco: $(GRADE_ROUTED_ODB) FORCE
	$(call record_inputs,$(GRADE_ROUTED_ODB) $(GRADE_FLOW_RESULTS)/6_final.sdc eco/eco_fix.tcl $(ECO_SCRIPTS) \
	  flow/fastroute.tcl flow/config.mk tools/tools.mk,$(PNR_VERSION) $(NUM_CORES) $(GRADE_HOLD_MARGIN))

$(GRADE_ECO_ODB): $(STAMPS)/grade-165-eco
	@mkdir -p $(GRADE_ECO_DIR)/reports $(GRADE_TIMES)
	rm -f $@
	$(GRADE_ECO_ENV) ECO_IN_ODB=$(GRADE_ROUTED_ODB) ECO_HOLD_MARGIN=$(GRADE_HOLD_MARGIN) ECO_FILL_ODB=$@ \
	  $(GRADE_TIME)/5_eco $(PNR) -exit eco/eco_fix.tcl 2>&1 | tee $(GRADE_ECO_DIR)/fix.log

include grade_165/tapeout.mk
include grade_165/checks.mk

# WORST PATHS BY CLASS
# SRAM read and input, tracker, band path, other pixel logic, APB, ports,
# crossings and resets, at placement and after routing, in both modes.
.PHONY: grade-165-paths

grade-165-paths: $(GRADE_PLACED_DEF) $(GRADE_ROUTED_ODB)
	for mode in func shift; do \
	  PATH_ODB=$(GRADE_FLOW_RESULTS)/3_place.odb PATH_SDC=constraints/wdf_165_$$mode.sdc PATH_STAGE=placed \
	    PATH_MODE=$$mode PATH_REPORT=$(GRADE_DIR)/paths_placed_$$mode.txt \
	    $(PNR) -exit scripts/path_classes.tcl > $(GRADE_DIR)/paths_placed_$$mode.log 2>&1; \
	  PATH_ODB=$(GRADE_ROUTED_ODB) PATH_SDC=constraints/wdf_165_$$mode.sdc PATH_STAGE=routed \
	    PATH_MODE=$$mode PATH_REPORT=$(GRADE_DIR)/paths_routed_$$mode.txt \
	    $(PNR) -exit scripts/path_classes.tcl > $(GRADE_DIR)/paths_routed_$$mode.log 2>&1; \
	done
	cat $(GRADE_DIR)/paths_placed_*.txt $(GRADE_DIR)/paths_routed_*.txt
