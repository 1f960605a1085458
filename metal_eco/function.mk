# PATCHED SOURCES
METAL_ECO_CASES := $(METAL_ECO_SRC)/tests/cases

.PHONY: metal-eco-src metal-eco-synth metal-eco-bench metal-eco-bench-short metal-eco-mutants

metal-eco-src: $(METAL_ECO_DESIGN)

$(STAMPS)/metal-eco-src: FORCE
	$(call record_inputs,$(ECO_PATCH) $(METAL_ECO_PATCH) $(ECO_SOURCES) design.json eco/design_json.py,)

# The release 1.3 patch is written against the copy that carries the release
# 1.1 patch, so the two are applied in that order. Every case is generated
# again from the release 1.3 model, since the flags of every case depend on it.
$(METAL_ECO_DESIGN): $(STAMPS)/metal-eco-src
	rm -rf $(METAL_ECO_SRC)
	mkdir -p $(METAL_ECO_SRC)
	cp -r rtl tb model tests design.json $(METAL_ECO_SRC)/
	patch -d $(METAL_ECO_SRC) -p1 -F0 --no-backup-if-mismatch < $(ECO_PATCH)
	patch -d $(METAL_ECO_SRC) -p1 -F0 --no-backup-if-mismatch < $(METAL_ECO_PATCH)
	find $(METAL_ECO_CASES) -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	python3 $(METAL_ECO_SRC)/tests/gen_cases.py --out $(METAL_ECO_CASES)
	python3 $(METAL_ECO_SRC)/model/test_model.py
	python3 $(METAL_ECO_SRC)/model/wdf_model.py --case $(METAL_ECO_CASES)/seam_centre --check
	python3 $(METAL_ECO_SRC)/model/wdf_model.py --case $(METAL_ECO_CASES)/apply_race --outcome new --check
	python3 $(METAL_ECO_SRC)/model/wdf_model.py --case $(METAL_ECO_CASES)/threshold_0 --check
	python3 eco/design_json.py $(METAL_ECO_SRC) $@

# SYNTHESIS
metal-eco-synth: $(METAL_ECO_SYNTH_NETLIST)

$(STAMPS)/metal-eco-synth: $(METAL_ECO_DESIGN) FORCE
	$(call record_inputs,$(METAL_ECO_RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk,$(SYNTH_VERSION) $(SOLVE_MULTIPLIERS))

$(METAL_ECO_SYNTH_NETLIST): $(STAMPS)/metal-eco-synth
	@mkdir -p $(METAL_ECO_SYNTH_DIR) $(METAL_ECO_TIMES)
	rm -f $@
	$(METAL_ECO_TIME)/1_synth $(SYNTH) $(METAL_ECO_SYNTH_DIR) constraints/wdf_func.sdc $(METAL_ECO_RTL_FILES) \
	  2>&1 | tee $(METAL_ECO_SYNTH_DIR)/synth.log
	cat $(METAL_ECO_SYNTH_DIR)/area.txt

# PATCHED BENCH
metal-eco-bench: $(METAL_ECO_DESIGN)
	signoff run $(METAL_ECO_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage --out $(METAL_ECO_DIR)/signoff-bench

metal-eco-mutants: $(METAL_ECO_DESIGN)
	signoff run $(METAL_ECO_CONFIG) -j $(NUM_CORES) --only lock,mutants --out $(METAL_ECO_DIR)/signoff-mutants

# The short form for CI leaves out coverage, as eco-bench-short does.
metal-eco-bench-short: $(METAL_ECO_DESIGN)
	signoff run $(METAL_ECO_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(METAL_ECO_DIR)/signoff-bench-short
