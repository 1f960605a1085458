# HAND-OFF VIEWS
# One recipe makes the views of any release from its results folder, final
# DEF and views folder. Each corner's Liberty view is written in a session of
# its own, from the final constraints without the driving cell, which the
# model would count into every input arc. The ECOs move no pin and no scan
# flop, so their chain file is that of release 1.0; a new layout passes its
# own as the fourth argument. The pin order written from each DEF must equal
# the pin plan of release 1.0, or that of a release with pins of its own.
PIN_PLAN := $(FLOW_WORK)/reports/ihp-sg13g2/wdf/base/pin_order.txt
PIN_TABLES := pin tables

define hand_off_views
	rm -rf $(3)
	mkdir -p $(3)
	cp $(1)/6_final.gds $(3)/wdf.gds
	RESULTS_DIR=$(abspath $(1)) VIEWS_DIR=$(abspath $(3)) $(PNR) -exit scripts/views/write_netlist.tcl \
	  > $(3)/netlist.log 2>&1
	cp $(1)/6_final.spef $(3)/wdf.spef
	cp $(or $(4),$(FLOW_RESULTS)/scan_chains.txt) $(3)/scan_chains.txt
	grep -v '^set_driving_cell' $(1)/6_final.sdc > $(3)/wdf.sdc
	for corner in slow fast; do \
	  RESULTS_DIR=$(abspath $(1)) VIEWS_DIR=$(abspath $(3)) VIEW_CORNER=$$corner \
	    VIEW_TIMER_SETTINGS=$(abspath $(VIEW_TIMER_SETTINGS)) $(PNR) -exit flow/views.tcl > $(3)/views_$$corner.log 2>&1; \
	done
	python3 scripts/pin_table.py $(2) --write-pin-order $(3)/pin_order.txt
	diff $(PIN_PLAN) $(3)/pin_order.txt
	python3 scripts/pin_table.py $(2) --doc doc/integration.rst --tables "$(PIN_TABLES)" --pin-order $(3)/pin_order.txt
	python3 scripts/pin_table.py $(2) --self-test --pin-order $(3)/pin_order.txt
	ls $(3)
endef
