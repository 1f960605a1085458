# PATCHED SOURCES
ECO_SOURCES := $(shell find rtl tb model tests -type f ! -path '*/__pycache__/*' | sort)
ECO_CASES := $(ECO_SRC)/tests/cases

.PHONY: eco-src eco-bench eco-bench-short eco-mutants

eco-src: $(ECO_DESIGN)

$(STAMPS)/eco-src: FORCE
	$(call record_inputs,$(ECO_PATCH) $(ECO_SOURCES) design.json eco/design_json.py,)

# Every case of the copy is generated again from the patched model, so the
# committed cases of release 1.0 never reach the patched bench.
$(ECO_DESIGN): $(STAMPS)/eco-src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch < $(ECO_PATCH)
	find $(ECO_CASES) -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	python3 $(ECO_SRC)/tests/gen_cases.py --out $(ECO_CASES)
	python3 $(ECO_SRC)/model/test_model.py
	python3 $(ECO_SRC)/model/wdf_model.py --case $(ECO_CASES)/seam_centre --check
	python3 $(ECO_SRC)/model/wdf_model.py --case $(ECO_CASES)/apply_race --outcome new --check
	python3 eco/design_json.py $(ECO_SRC) $@

# PATCHED BENCH
eco-bench: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage --out $(ECO_DIR)/signoff-bench

eco-mutants: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --only lock,mutants --out $(ECO_DIR)/signoff-mutants

# The short form for CI builds the bench once and runs its twelve runs on the
# patched RTL, in about a minute.
eco-bench-short: $(ECO_DESIGN)
	signoff run $(ECO_CONFIG) -j $(NUM_CORES) --only lock,design,bench --out $(ECO_DIR)/signoff-bench-short
