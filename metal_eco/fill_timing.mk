# TIMING WITH FILL
# Sign-off's extraction leaves the metal fill out, and the views' SPEF
# counts it. These figures are the project's own, not a sign-off check. The
# rule builds neither the views nor the sign-off report, and fails when
# either is missing.
FILL_TIMING_RELEASE ?=
FILL_TIMING_VIEWS ?=
FILL_TIMING_SIGNOFF ?=
FILL_TIMING_OUT ?=
FILL_TIMING = python3 scripts/fill_timing.py --timer "$(PNR)" --threads $(NUM_CORES)

.PHONY: fill-timing fill-timing-1.1 fill-timing-1.2 fill-timing-1.3 fill-timing-self-test

fill-timing:
	$(FILL_TIMING) --release $(FILL_TIMING_RELEASE) --views $(FILL_TIMING_VIEWS) \
	  --signoff $(FILL_TIMING_SIGNOFF) --out $(FILL_TIMING_OUT)

# Release 1.1 has no fill. Its run shows how far the two extractions part
# without it.
fill-timing-1.1:
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_RELEASE=1.1 FILL_TIMING_VIEWS=$(ECO_VIEWS_DIR) \
	  FILL_TIMING_SIGNOFF=$(BUILD)/signoff-eco FILL_TIMING_OUT=$(ECO_DIR)/fill-timing

fill-timing-1.2:
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_RELEASE=1.2 FILL_TIMING_VIEWS=$(TAPEOUT_VIEWS_DIR) \
	  FILL_TIMING_SIGNOFF=$(BUILD)/signoff-tapeout FILL_TIMING_OUT=$(TAPEOUT_DIR)/fill-timing

fill-timing-1.3:
	$(MAKE) --no-print-directory fill-timing FILL_TIMING_RELEASE=1.3 FILL_TIMING_VIEWS=$(METAL_ECO_VIEWS_DIR) \
	  FILL_TIMING_SIGNOFF=$(BUILD)/signoff-metal-eco FILL_TIMING_OUT=$(METAL_ECO_DIR)/fill-timing

# A net on the worst setup path of the release 1.2 views is loaded until the
# path fails, then the SPEF is taken away and the same net left out of it.
fill-timing-self-test:
	$(FILL_TIMING) --self-test --views $(TAPEOUT_VIEWS_DIR) --out $(TAPEOUT_DIR)/fill-timing-self-test
