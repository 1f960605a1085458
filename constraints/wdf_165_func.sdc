set pix_period 6.061
set apb_period 20.0
set scan_budget 3.7

# FUNCTION MODE
# test_mode and scan_en are held low in function.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in function.
set_case_analysis 0 [get_ports scan_en]

source constraints/wdf_clocks.sdc
source constraints/wdf_ports.sdc
source constraints/wdf_165_crossings.sdc
