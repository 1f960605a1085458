set pix_period 40.0
set apb_period 40.0
set scan_budget 10.0

# SHIFT MODE
# The tester holds test_mode high in every test mode.
set_case_analysis 1 [get_ports test_mode]
# Shift selects the scan input of every flop.
set_case_analysis 1 [get_ports scan_en]

source constraints/wdf_clocks.sdc
source constraints/wdf_ports.sdc
source constraints/wdf_165_crossings.sdc
