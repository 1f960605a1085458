# PATCHED SOURCES
.PHONY: eco-src

eco-src: $(ECO_DESIGN)

$(STAMPS)/eco-src: FORCE
	$(call record_inputs,$(ECO_PATCH) $(RTL_FILES) $(wildcard tb/*.sv) model/wdf_model.py tests/gen_cases.py design.json,)

$(ECO_DESIGN): $(STAMPS)/eco-src
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch < $(ECO_PATCH)
	cp $(ECO_SRC)/design.json $@
