include = "signoff/wdf.limits.toml"
design = "design.json"
patience = 2

[vars]
layout = "build/final/wdf.def"
netlist = "build/syn/wdf.v"
stream = "build/flow/results/ihp-sg13g2/wdf/base/6_final.gds"

[files]
synth = "$netlist"
def = "$layout"
gds = "$stream"

[[mode]]
name = "func"
sdc = ["constraints/wdf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdf_shift.sdc"]

[[timing.port]]
name = "pix_in_*"
modes = ["shift"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "band_out_*"
modes = ["shift"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "seam_out_*"
modes = ["shift"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 30

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["pix_rst_n", "apb_rst_n"]
reason = "test_mode bypasses both reset synchronizers, so the tester drives every clear pin from the reset pins directly"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["pix_rst_n", "apb_rst_n"]
reason = "each reset is asserted asynchronously and released through the two-stage wdf_reset_sync of its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.u_apply_tx.req_q", "u_apb.u_clear_tx.req_q", "u_config_cdc.u_apply_rx.ack_q", "u_config_cdc.u_clear_rx.ack_q", "u_config_cdc.cfg_valid_q", "u_config_cdc.loaded_q", "u_config_cdc.error_q"]
reason = "the apply and error-clear handshakes and the LOADING, DEFAULTS and ERROR levels each cross through a two-stage wdf_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.matrix_q", "u_apb.floor_q", "u_apb.alpha_q", "u_apb.beta_q", "u_apb.start_q", "u_apb.lin_thr_q", "u_apb.round_thr_q", "u_apb.short_shift_q", "u_apb.long_shift_q"]
reason = "the staged set is frozen while PENDING and the holding copy samples it only under the synchronized apply request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.clear_mask_q"]
reason = "the error-clear mask is held while CLEARING and is taken only under the synchronized clear request"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 17, and the interface says that bits not listed ignore writes"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# The extra rules of the IHP deck take over an hour at this size and run on
# one core, so the whole run leaves them out.
[decks]
extra_rules = false

# The chip's grid runs east to west on TopMetal2 above the block, with a VDD
# and a VSS strap every 100.8 um, half a pitch apart, and lands by TopVia2 on
# every TopMetal1 strap of the block that it crosses. Each crossing is a feed
# point. The block's straps lie 50.4 um apart from x = 47.88 um (VDD) and
# 22.68 um (VSS) and run from y = 11.12 to 941.44 um, so the points must be
# placed again if the outline changes.
[power]
sources.VDD = [
  ["TopMetal1", 47.88, 50.40], ["TopMetal1", 47.88, 151.20], ["TopMetal1", 47.88, 252.00], ["TopMetal1", 47.88, 352.80],
  ["TopMetal1", 47.88, 453.60], ["TopMetal1", 47.88, 554.40], ["TopMetal1", 47.88, 655.20], ["TopMetal1", 47.88, 756.00],
  ["TopMetal1", 47.88, 856.80], ["TopMetal1", 98.28, 50.40], ["TopMetal1", 98.28, 151.20], ["TopMetal1", 98.28, 252.00],
  ["TopMetal1", 98.28, 352.80], ["TopMetal1", 98.28, 453.60], ["TopMetal1", 98.28, 554.40], ["TopMetal1", 98.28, 655.20],
  ["TopMetal1", 98.28, 756.00], ["TopMetal1", 98.28, 856.80], ["TopMetal1", 148.68, 50.40], ["TopMetal1", 148.68, 151.20],
  ["TopMetal1", 148.68, 252.00], ["TopMetal1", 148.68, 352.80], ["TopMetal1", 148.68, 453.60], ["TopMetal1", 148.68, 554.40],
  ["TopMetal1", 148.68, 655.20], ["TopMetal1", 148.68, 756.00], ["TopMetal1", 148.68, 856.80], ["TopMetal1", 199.08, 50.40],
  ["TopMetal1", 199.08, 151.20], ["TopMetal1", 199.08, 252.00], ["TopMetal1", 199.08, 352.80], ["TopMetal1", 199.08, 453.60],
  ["TopMetal1", 199.08, 554.40], ["TopMetal1", 199.08, 655.20], ["TopMetal1", 199.08, 756.00], ["TopMetal1", 199.08, 856.80],
  ["TopMetal1", 249.48, 50.40], ["TopMetal1", 249.48, 151.20], ["TopMetal1", 249.48, 252.00], ["TopMetal1", 249.48, 352.80],
  ["TopMetal1", 249.48, 453.60], ["TopMetal1", 249.48, 554.40], ["TopMetal1", 249.48, 655.20], ["TopMetal1", 249.48, 756.00],
  ["TopMetal1", 249.48, 856.80], ["TopMetal1", 299.88, 50.40], ["TopMetal1", 299.88, 151.20], ["TopMetal1", 299.88, 252.00],
  ["TopMetal1", 299.88, 352.80], ["TopMetal1", 299.88, 453.60], ["TopMetal1", 299.88, 554.40], ["TopMetal1", 299.88, 655.20],
  ["TopMetal1", 299.88, 756.00], ["TopMetal1", 299.88, 856.80], ["TopMetal1", 350.28, 50.40], ["TopMetal1", 350.28, 151.20],
  ["TopMetal1", 350.28, 252.00], ["TopMetal1", 350.28, 352.80], ["TopMetal1", 350.28, 453.60], ["TopMetal1", 350.28, 554.40],
  ["TopMetal1", 350.28, 655.20], ["TopMetal1", 350.28, 756.00], ["TopMetal1", 350.28, 856.80], ["TopMetal1", 400.68, 50.40],
  ["TopMetal1", 400.68, 151.20], ["TopMetal1", 400.68, 252.00], ["TopMetal1", 400.68, 352.80], ["TopMetal1", 400.68, 453.60],
  ["TopMetal1", 400.68, 554.40], ["TopMetal1", 400.68, 655.20], ["TopMetal1", 400.68, 756.00], ["TopMetal1", 400.68, 856.80],
  ["TopMetal1", 451.08, 50.40], ["TopMetal1", 451.08, 151.20], ["TopMetal1", 451.08, 252.00], ["TopMetal1", 451.08, 352.80],
  ["TopMetal1", 451.08, 453.60], ["TopMetal1", 451.08, 554.40], ["TopMetal1", 451.08, 655.20], ["TopMetal1", 451.08, 756.00],
  ["TopMetal1", 451.08, 856.80], ["TopMetal1", 501.48, 50.40], ["TopMetal1", 501.48, 151.20], ["TopMetal1", 501.48, 252.00],
  ["TopMetal1", 501.48, 352.80], ["TopMetal1", 501.48, 453.60], ["TopMetal1", 501.48, 554.40], ["TopMetal1", 501.48, 655.20],
  ["TopMetal1", 501.48, 756.00], ["TopMetal1", 501.48, 856.80], ["TopMetal1", 551.88, 50.40], ["TopMetal1", 551.88, 151.20],
  ["TopMetal1", 551.88, 252.00], ["TopMetal1", 551.88, 352.80], ["TopMetal1", 551.88, 453.60], ["TopMetal1", 551.88, 554.40],
  ["TopMetal1", 551.88, 655.20], ["TopMetal1", 551.88, 756.00], ["TopMetal1", 551.88, 856.80], ["TopMetal1", 602.28, 50.40],
  ["TopMetal1", 602.28, 151.20], ["TopMetal1", 602.28, 252.00], ["TopMetal1", 602.28, 352.80], ["TopMetal1", 602.28, 453.60],
  ["TopMetal1", 602.28, 554.40], ["TopMetal1", 602.28, 655.20], ["TopMetal1", 602.28, 756.00], ["TopMetal1", 602.28, 856.80],
  ["TopMetal1", 652.68, 50.40], ["TopMetal1", 652.68, 151.20], ["TopMetal1", 652.68, 252.00], ["TopMetal1", 652.68, 352.80],
  ["TopMetal1", 652.68, 453.60], ["TopMetal1", 652.68, 554.40], ["TopMetal1", 652.68, 655.20], ["TopMetal1", 652.68, 756.00],
  ["TopMetal1", 652.68, 856.80], ["TopMetal1", 703.08, 50.40], ["TopMetal1", 703.08, 151.20], ["TopMetal1", 703.08, 252.00],
  ["TopMetal1", 703.08, 352.80], ["TopMetal1", 703.08, 453.60], ["TopMetal1", 703.08, 554.40], ["TopMetal1", 703.08, 655.20],
  ["TopMetal1", 703.08, 756.00], ["TopMetal1", 703.08, 856.80], ["TopMetal1", 753.48, 50.40], ["TopMetal1", 753.48, 151.20],
  ["TopMetal1", 753.48, 252.00], ["TopMetal1", 753.48, 352.80], ["TopMetal1", 753.48, 453.60], ["TopMetal1", 753.48, 554.40],
  ["TopMetal1", 753.48, 655.20], ["TopMetal1", 753.48, 756.00], ["TopMetal1", 753.48, 856.80], ["TopMetal1", 803.88, 50.40],
  ["TopMetal1", 803.88, 151.20], ["TopMetal1", 803.88, 252.00], ["TopMetal1", 803.88, 352.80], ["TopMetal1", 803.88, 453.60],
  ["TopMetal1", 803.88, 554.40], ["TopMetal1", 803.88, 655.20], ["TopMetal1", 803.88, 756.00], ["TopMetal1", 803.88, 856.80],
  ["TopMetal1", 854.28, 50.40], ["TopMetal1", 854.28, 151.20], ["TopMetal1", 854.28, 252.00], ["TopMetal1", 854.28, 352.80],
  ["TopMetal1", 854.28, 453.60], ["TopMetal1", 854.28, 554.40], ["TopMetal1", 854.28, 655.20], ["TopMetal1", 854.28, 756.00],
  ["TopMetal1", 854.28, 856.80], ["TopMetal1", 904.68, 50.40], ["TopMetal1", 904.68, 151.20], ["TopMetal1", 904.68, 252.00],
  ["TopMetal1", 904.68, 352.80], ["TopMetal1", 904.68, 453.60], ["TopMetal1", 904.68, 554.40], ["TopMetal1", 904.68, 655.20],
  ["TopMetal1", 904.68, 756.00], ["TopMetal1", 904.68, 856.80], ["TopMetal1", 955.08, 50.40], ["TopMetal1", 955.08, 151.20],
  ["TopMetal1", 955.08, 252.00], ["TopMetal1", 955.08, 352.80], ["TopMetal1", 955.08, 453.60], ["TopMetal1", 955.08, 554.40],
  ["TopMetal1", 955.08, 655.20], ["TopMetal1", 955.08, 756.00], ["TopMetal1", 955.08, 856.80], ["TopMetal1", 1005.48, 50.40],
  ["TopMetal1", 1005.48, 151.20], ["TopMetal1", 1005.48, 252.00], ["TopMetal1", 1005.48, 352.80], ["TopMetal1", 1005.48, 453.60],
  ["TopMetal1", 1005.48, 554.40], ["TopMetal1", 1005.48, 655.20], ["TopMetal1", 1005.48, 756.00], ["TopMetal1", 1005.48, 856.80],
  ["TopMetal1", 1055.88, 50.40], ["TopMetal1", 1055.88, 151.20], ["TopMetal1", 1055.88, 252.00], ["TopMetal1", 1055.88, 352.80],
  ["TopMetal1", 1055.88, 453.60], ["TopMetal1", 1055.88, 554.40], ["TopMetal1", 1055.88, 655.20], ["TopMetal1", 1055.88, 756.00],
  ["TopMetal1", 1055.88, 856.80], ["TopMetal1", 1106.28, 50.40], ["TopMetal1", 1106.28, 151.20], ["TopMetal1", 1106.28, 252.00],
  ["TopMetal1", 1106.28, 352.80], ["TopMetal1", 1106.28, 453.60], ["TopMetal1", 1106.28, 554.40], ["TopMetal1", 1106.28, 655.20],
  ["TopMetal1", 1106.28, 756.00], ["TopMetal1", 1106.28, 856.80], ["TopMetal1", 1156.68, 50.40], ["TopMetal1", 1156.68, 151.20],
  ["TopMetal1", 1156.68, 252.00], ["TopMetal1", 1156.68, 352.80], ["TopMetal1", 1156.68, 453.60], ["TopMetal1", 1156.68, 554.40],
  ["TopMetal1", 1156.68, 655.20], ["TopMetal1", 1156.68, 756.00], ["TopMetal1", 1156.68, 856.80], ["TopMetal1", 1207.08, 50.40],
  ["TopMetal1", 1207.08, 151.20], ["TopMetal1", 1207.08, 252.00], ["TopMetal1", 1207.08, 352.80], ["TopMetal1", 1207.08, 453.60],
  ["TopMetal1", 1207.08, 554.40], ["TopMetal1", 1207.08, 655.20], ["TopMetal1", 1207.08, 756.00], ["TopMetal1", 1207.08, 856.80],
  ["TopMetal1", 1257.48, 50.40], ["TopMetal1", 1257.48, 151.20], ["TopMetal1", 1257.48, 252.00], ["TopMetal1", 1257.48, 352.80],
  ["TopMetal1", 1257.48, 453.60], ["TopMetal1", 1257.48, 554.40], ["TopMetal1", 1257.48, 655.20], ["TopMetal1", 1257.48, 756.00],
  ["TopMetal1", 1257.48, 856.80], ["TopMetal1", 1307.88, 50.40], ["TopMetal1", 1307.88, 151.20], ["TopMetal1", 1307.88, 252.00],
  ["TopMetal1", 1307.88, 352.80], ["TopMetal1", 1307.88, 453.60], ["TopMetal1", 1307.88, 554.40], ["TopMetal1", 1307.88, 655.20],
  ["TopMetal1", 1307.88, 756.00], ["TopMetal1", 1307.88, 856.80], ["TopMetal1", 1358.28, 50.40], ["TopMetal1", 1358.28, 151.20],
  ["TopMetal1", 1358.28, 252.00], ["TopMetal1", 1358.28, 352.80], ["TopMetal1", 1358.28, 453.60], ["TopMetal1", 1358.28, 554.40],
  ["TopMetal1", 1358.28, 655.20], ["TopMetal1", 1358.28, 756.00], ["TopMetal1", 1358.28, 856.80], ["TopMetal1", 1408.68, 50.40],
  ["TopMetal1", 1408.68, 151.20], ["TopMetal1", 1408.68, 252.00], ["TopMetal1", 1408.68, 352.80], ["TopMetal1", 1408.68, 453.60],
  ["TopMetal1", 1408.68, 554.40], ["TopMetal1", 1408.68, 655.20], ["TopMetal1", 1408.68, 756.00], ["TopMetal1", 1408.68, 856.80],
  ["TopMetal1", 1459.08, 50.40], ["TopMetal1", 1459.08, 151.20], ["TopMetal1", 1459.08, 252.00], ["TopMetal1", 1459.08, 352.80],
  ["TopMetal1", 1459.08, 453.60], ["TopMetal1", 1459.08, 554.40], ["TopMetal1", 1459.08, 655.20], ["TopMetal1", 1459.08, 756.00],
  ["TopMetal1", 1459.08, 856.80], ["TopMetal1", 1509.48, 50.40], ["TopMetal1", 1509.48, 151.20], ["TopMetal1", 1509.48, 252.00],
  ["TopMetal1", 1509.48, 352.80], ["TopMetal1", 1509.48, 453.60], ["TopMetal1", 1509.48, 554.40], ["TopMetal1", 1509.48, 655.20],
  ["TopMetal1", 1509.48, 756.00], ["TopMetal1", 1509.48, 856.80], ["TopMetal1", 1559.88, 50.40], ["TopMetal1", 1559.88, 151.20],
  ["TopMetal1", 1559.88, 252.00], ["TopMetal1", 1559.88, 352.80], ["TopMetal1", 1559.88, 453.60], ["TopMetal1", 1559.88, 554.40],
  ["TopMetal1", 1559.88, 655.20], ["TopMetal1", 1559.88, 756.00], ["TopMetal1", 1559.88, 856.80], ["TopMetal1", 1610.28, 50.40],
  ["TopMetal1", 1610.28, 151.20], ["TopMetal1", 1610.28, 252.00], ["TopMetal1", 1610.28, 352.80], ["TopMetal1", 1610.28, 453.60],
  ["TopMetal1", 1610.28, 554.40], ["TopMetal1", 1610.28, 655.20], ["TopMetal1", 1610.28, 756.00], ["TopMetal1", 1610.28, 856.80],
  ["TopMetal1", 1660.68, 50.40], ["TopMetal1", 1660.68, 151.20], ["TopMetal1", 1660.68, 252.00], ["TopMetal1", 1660.68, 352.80],
  ["TopMetal1", 1660.68, 453.60], ["TopMetal1", 1660.68, 554.40], ["TopMetal1", 1660.68, 655.20], ["TopMetal1", 1660.68, 756.00],
  ["TopMetal1", 1660.68, 856.80], ["TopMetal1", 1711.08, 50.40], ["TopMetal1", 1711.08, 151.20], ["TopMetal1", 1711.08, 252.00],
  ["TopMetal1", 1711.08, 352.80], ["TopMetal1", 1711.08, 453.60], ["TopMetal1", 1711.08, 554.40], ["TopMetal1", 1711.08, 655.20],
  ["TopMetal1", 1711.08, 756.00], ["TopMetal1", 1711.08, 856.80], ["TopMetal1", 1761.48, 50.40], ["TopMetal1", 1761.48, 151.20],
  ["TopMetal1", 1761.48, 252.00], ["TopMetal1", 1761.48, 352.80], ["TopMetal1", 1761.48, 453.60], ["TopMetal1", 1761.48, 554.40],
  ["TopMetal1", 1761.48, 655.20], ["TopMetal1", 1761.48, 756.00], ["TopMetal1", 1761.48, 856.80], ["TopMetal1", 1811.88, 50.40],
  ["TopMetal1", 1811.88, 151.20], ["TopMetal1", 1811.88, 252.00], ["TopMetal1", 1811.88, 352.80], ["TopMetal1", 1811.88, 453.60],
  ["TopMetal1", 1811.88, 554.40], ["TopMetal1", 1811.88, 655.20], ["TopMetal1", 1811.88, 756.00], ["TopMetal1", 1811.88, 856.80],
  ["TopMetal1", 1862.28, 50.40], ["TopMetal1", 1862.28, 151.20], ["TopMetal1", 1862.28, 252.00], ["TopMetal1", 1862.28, 352.80],
  ["TopMetal1", 1862.28, 453.60], ["TopMetal1", 1862.28, 554.40], ["TopMetal1", 1862.28, 655.20], ["TopMetal1", 1862.28, 756.00],
  ["TopMetal1", 1862.28, 856.80],
]
sources.VSS = [
  ["TopMetal1", 22.68, 100.80], ["TopMetal1", 22.68, 201.60], ["TopMetal1", 22.68, 302.40], ["TopMetal1", 22.68, 403.20],
  ["TopMetal1", 22.68, 504.00], ["TopMetal1", 22.68, 604.80], ["TopMetal1", 22.68, 705.60], ["TopMetal1", 22.68, 806.40],
  ["TopMetal1", 22.68, 907.20], ["TopMetal1", 73.08, 100.80], ["TopMetal1", 73.08, 201.60], ["TopMetal1", 73.08, 302.40],
  ["TopMetal1", 73.08, 403.20], ["TopMetal1", 73.08, 504.00], ["TopMetal1", 73.08, 604.80], ["TopMetal1", 73.08, 705.60],
  ["TopMetal1", 73.08, 806.40], ["TopMetal1", 73.08, 907.20], ["TopMetal1", 123.48, 100.80], ["TopMetal1", 123.48, 201.60],
  ["TopMetal1", 123.48, 302.40], ["TopMetal1", 123.48, 403.20], ["TopMetal1", 123.48, 504.00], ["TopMetal1", 123.48, 604.80],
  ["TopMetal1", 123.48, 705.60], ["TopMetal1", 123.48, 806.40], ["TopMetal1", 123.48, 907.20], ["TopMetal1", 173.88, 100.80],
  ["TopMetal1", 173.88, 201.60], ["TopMetal1", 173.88, 302.40], ["TopMetal1", 173.88, 403.20], ["TopMetal1", 173.88, 504.00],
  ["TopMetal1", 173.88, 604.80], ["TopMetal1", 173.88, 705.60], ["TopMetal1", 173.88, 806.40], ["TopMetal1", 173.88, 907.20],
  ["TopMetal1", 224.28, 100.80], ["TopMetal1", 224.28, 201.60], ["TopMetal1", 224.28, 302.40], ["TopMetal1", 224.28, 403.20],
  ["TopMetal1", 224.28, 504.00], ["TopMetal1", 224.28, 604.80], ["TopMetal1", 224.28, 705.60], ["TopMetal1", 224.28, 806.40],
  ["TopMetal1", 224.28, 907.20], ["TopMetal1", 274.68, 100.80], ["TopMetal1", 274.68, 201.60], ["TopMetal1", 274.68, 302.40],
  ["TopMetal1", 274.68, 403.20], ["TopMetal1", 274.68, 504.00], ["TopMetal1", 274.68, 604.80], ["TopMetal1", 274.68, 705.60],
  ["TopMetal1", 274.68, 806.40], ["TopMetal1", 274.68, 907.20], ["TopMetal1", 325.08, 100.80], ["TopMetal1", 325.08, 201.60],
  ["TopMetal1", 325.08, 302.40], ["TopMetal1", 325.08, 403.20], ["TopMetal1", 325.08, 504.00], ["TopMetal1", 325.08, 604.80],
  ["TopMetal1", 325.08, 705.60], ["TopMetal1", 325.08, 806.40], ["TopMetal1", 325.08, 907.20], ["TopMetal1", 375.48, 100.80],
  ["TopMetal1", 375.48, 201.60], ["TopMetal1", 375.48, 302.40], ["TopMetal1", 375.48, 403.20], ["TopMetal1", 375.48, 504.00],
  ["TopMetal1", 375.48, 604.80], ["TopMetal1", 375.48, 705.60], ["TopMetal1", 375.48, 806.40], ["TopMetal1", 375.48, 907.20],
  ["TopMetal1", 425.88, 100.80], ["TopMetal1", 425.88, 201.60], ["TopMetal1", 425.88, 302.40], ["TopMetal1", 425.88, 403.20],
  ["TopMetal1", 425.88, 504.00], ["TopMetal1", 425.88, 604.80], ["TopMetal1", 425.88, 705.60], ["TopMetal1", 425.88, 806.40],
  ["TopMetal1", 425.88, 907.20], ["TopMetal1", 476.28, 100.80], ["TopMetal1", 476.28, 201.60], ["TopMetal1", 476.28, 302.40],
  ["TopMetal1", 476.28, 403.20], ["TopMetal1", 476.28, 504.00], ["TopMetal1", 476.28, 604.80], ["TopMetal1", 476.28, 705.60],
  ["TopMetal1", 476.28, 806.40], ["TopMetal1", 476.28, 907.20], ["TopMetal1", 526.68, 100.80], ["TopMetal1", 526.68, 201.60],
  ["TopMetal1", 526.68, 302.40], ["TopMetal1", 526.68, 403.20], ["TopMetal1", 526.68, 504.00], ["TopMetal1", 526.68, 604.80],
  ["TopMetal1", 526.68, 705.60], ["TopMetal1", 526.68, 806.40], ["TopMetal1", 526.68, 907.20], ["TopMetal1", 577.08, 100.80],
  ["TopMetal1", 577.08, 201.60], ["TopMetal1", 577.08, 302.40], ["TopMetal1", 577.08, 403.20], ["TopMetal1", 577.08, 504.00],
  ["TopMetal1", 577.08, 604.80], ["TopMetal1", 577.08, 705.60], ["TopMetal1", 577.08, 806.40], ["TopMetal1", 577.08, 907.20],
  ["TopMetal1", 627.48, 100.80], ["TopMetal1", 627.48, 201.60], ["TopMetal1", 627.48, 302.40], ["TopMetal1", 627.48, 403.20],
  ["TopMetal1", 627.48, 504.00], ["TopMetal1", 627.48, 604.80], ["TopMetal1", 627.48, 705.60], ["TopMetal1", 627.48, 806.40],
  ["TopMetal1", 627.48, 907.20], ["TopMetal1", 677.88, 100.80], ["TopMetal1", 677.88, 201.60], ["TopMetal1", 677.88, 302.40],
  ["TopMetal1", 677.88, 403.20], ["TopMetal1", 677.88, 504.00], ["TopMetal1", 677.88, 604.80], ["TopMetal1", 677.88, 705.60],
  ["TopMetal1", 677.88, 806.40], ["TopMetal1", 677.88, 907.20], ["TopMetal1", 728.28, 100.80], ["TopMetal1", 728.28, 201.60],
  ["TopMetal1", 728.28, 302.40], ["TopMetal1", 728.28, 403.20], ["TopMetal1", 728.28, 504.00], ["TopMetal1", 728.28, 604.80],
  ["TopMetal1", 728.28, 705.60], ["TopMetal1", 728.28, 806.40], ["TopMetal1", 728.28, 907.20], ["TopMetal1", 778.68, 100.80],
  ["TopMetal1", 778.68, 201.60], ["TopMetal1", 778.68, 302.40], ["TopMetal1", 778.68, 403.20], ["TopMetal1", 778.68, 504.00],
  ["TopMetal1", 778.68, 604.80], ["TopMetal1", 778.68, 705.60], ["TopMetal1", 778.68, 806.40], ["TopMetal1", 778.68, 907.20],
  ["TopMetal1", 829.08, 100.80], ["TopMetal1", 829.08, 201.60], ["TopMetal1", 829.08, 302.40], ["TopMetal1", 829.08, 403.20],
  ["TopMetal1", 829.08, 504.00], ["TopMetal1", 829.08, 604.80], ["TopMetal1", 829.08, 705.60], ["TopMetal1", 829.08, 806.40],
  ["TopMetal1", 829.08, 907.20], ["TopMetal1", 879.48, 100.80], ["TopMetal1", 879.48, 201.60], ["TopMetal1", 879.48, 302.40],
  ["TopMetal1", 879.48, 403.20], ["TopMetal1", 879.48, 504.00], ["TopMetal1", 879.48, 604.80], ["TopMetal1", 879.48, 705.60],
  ["TopMetal1", 879.48, 806.40], ["TopMetal1", 879.48, 907.20], ["TopMetal1", 929.88, 100.80], ["TopMetal1", 929.88, 201.60],
  ["TopMetal1", 929.88, 302.40], ["TopMetal1", 929.88, 403.20], ["TopMetal1", 929.88, 504.00], ["TopMetal1", 929.88, 604.80],
  ["TopMetal1", 929.88, 705.60], ["TopMetal1", 929.88, 806.40], ["TopMetal1", 929.88, 907.20], ["TopMetal1", 980.28, 100.80],
  ["TopMetal1", 980.28, 201.60], ["TopMetal1", 980.28, 302.40], ["TopMetal1", 980.28, 403.20], ["TopMetal1", 980.28, 504.00],
  ["TopMetal1", 980.28, 604.80], ["TopMetal1", 980.28, 705.60], ["TopMetal1", 980.28, 806.40], ["TopMetal1", 980.28, 907.20],
  ["TopMetal1", 1030.68, 100.80], ["TopMetal1", 1030.68, 201.60], ["TopMetal1", 1030.68, 302.40], ["TopMetal1", 1030.68, 403.20],
  ["TopMetal1", 1030.68, 504.00], ["TopMetal1", 1030.68, 604.80], ["TopMetal1", 1030.68, 705.60], ["TopMetal1", 1030.68, 806.40],
  ["TopMetal1", 1030.68, 907.20], ["TopMetal1", 1081.08, 100.80], ["TopMetal1", 1081.08, 201.60], ["TopMetal1", 1081.08, 302.40],
  ["TopMetal1", 1081.08, 403.20], ["TopMetal1", 1081.08, 504.00], ["TopMetal1", 1081.08, 604.80], ["TopMetal1", 1081.08, 705.60],
  ["TopMetal1", 1081.08, 806.40], ["TopMetal1", 1081.08, 907.20], ["TopMetal1", 1131.48, 100.80], ["TopMetal1", 1131.48, 201.60],
  ["TopMetal1", 1131.48, 302.40], ["TopMetal1", 1131.48, 403.20], ["TopMetal1", 1131.48, 504.00], ["TopMetal1", 1131.48, 604.80],
  ["TopMetal1", 1131.48, 705.60], ["TopMetal1", 1131.48, 806.40], ["TopMetal1", 1131.48, 907.20], ["TopMetal1", 1181.88, 100.80],
  ["TopMetal1", 1181.88, 201.60], ["TopMetal1", 1181.88, 302.40], ["TopMetal1", 1181.88, 403.20], ["TopMetal1", 1181.88, 504.00],
  ["TopMetal1", 1181.88, 604.80], ["TopMetal1", 1181.88, 705.60], ["TopMetal1", 1181.88, 806.40], ["TopMetal1", 1181.88, 907.20],
  ["TopMetal1", 1232.28, 100.80], ["TopMetal1", 1232.28, 201.60], ["TopMetal1", 1232.28, 302.40], ["TopMetal1", 1232.28, 403.20],
  ["TopMetal1", 1232.28, 504.00], ["TopMetal1", 1232.28, 604.80], ["TopMetal1", 1232.28, 705.60], ["TopMetal1", 1232.28, 806.40],
  ["TopMetal1", 1232.28, 907.20], ["TopMetal1", 1282.68, 100.80], ["TopMetal1", 1282.68, 201.60], ["TopMetal1", 1282.68, 302.40],
  ["TopMetal1", 1282.68, 403.20], ["TopMetal1", 1282.68, 504.00], ["TopMetal1", 1282.68, 604.80], ["TopMetal1", 1282.68, 705.60],
  ["TopMetal1", 1282.68, 806.40], ["TopMetal1", 1282.68, 907.20], ["TopMetal1", 1333.08, 100.80], ["TopMetal1", 1333.08, 201.60],
  ["TopMetal1", 1333.08, 302.40], ["TopMetal1", 1333.08, 403.20], ["TopMetal1", 1333.08, 504.00], ["TopMetal1", 1333.08, 604.80],
  ["TopMetal1", 1333.08, 705.60], ["TopMetal1", 1333.08, 806.40], ["TopMetal1", 1333.08, 907.20], ["TopMetal1", 1383.48, 100.80],
  ["TopMetal1", 1383.48, 201.60], ["TopMetal1", 1383.48, 302.40], ["TopMetal1", 1383.48, 403.20], ["TopMetal1", 1383.48, 504.00],
  ["TopMetal1", 1383.48, 604.80], ["TopMetal1", 1383.48, 705.60], ["TopMetal1", 1383.48, 806.40], ["TopMetal1", 1383.48, 907.20],
  ["TopMetal1", 1433.88, 100.80], ["TopMetal1", 1433.88, 201.60], ["TopMetal1", 1433.88, 302.40], ["TopMetal1", 1433.88, 403.20],
  ["TopMetal1", 1433.88, 504.00], ["TopMetal1", 1433.88, 604.80], ["TopMetal1", 1433.88, 705.60], ["TopMetal1", 1433.88, 806.40],
  ["TopMetal1", 1433.88, 907.20], ["TopMetal1", 1484.28, 100.80], ["TopMetal1", 1484.28, 201.60], ["TopMetal1", 1484.28, 302.40],
  ["TopMetal1", 1484.28, 403.20], ["TopMetal1", 1484.28, 504.00], ["TopMetal1", 1484.28, 604.80], ["TopMetal1", 1484.28, 705.60],
  ["TopMetal1", 1484.28, 806.40], ["TopMetal1", 1484.28, 907.20], ["TopMetal1", 1534.68, 100.80], ["TopMetal1", 1534.68, 201.60],
  ["TopMetal1", 1534.68, 302.40], ["TopMetal1", 1534.68, 403.20], ["TopMetal1", 1534.68, 504.00], ["TopMetal1", 1534.68, 604.80],
  ["TopMetal1", 1534.68, 705.60], ["TopMetal1", 1534.68, 806.40], ["TopMetal1", 1534.68, 907.20], ["TopMetal1", 1585.08, 100.80],
  ["TopMetal1", 1585.08, 201.60], ["TopMetal1", 1585.08, 302.40], ["TopMetal1", 1585.08, 403.20], ["TopMetal1", 1585.08, 504.00],
  ["TopMetal1", 1585.08, 604.80], ["TopMetal1", 1585.08, 705.60], ["TopMetal1", 1585.08, 806.40], ["TopMetal1", 1585.08, 907.20],
  ["TopMetal1", 1635.48, 100.80], ["TopMetal1", 1635.48, 201.60], ["TopMetal1", 1635.48, 302.40], ["TopMetal1", 1635.48, 403.20],
  ["TopMetal1", 1635.48, 504.00], ["TopMetal1", 1635.48, 604.80], ["TopMetal1", 1635.48, 705.60], ["TopMetal1", 1635.48, 806.40],
  ["TopMetal1", 1635.48, 907.20], ["TopMetal1", 1685.88, 100.80], ["TopMetal1", 1685.88, 201.60], ["TopMetal1", 1685.88, 302.40],
  ["TopMetal1", 1685.88, 403.20], ["TopMetal1", 1685.88, 504.00], ["TopMetal1", 1685.88, 604.80], ["TopMetal1", 1685.88, 705.60],
  ["TopMetal1", 1685.88, 806.40], ["TopMetal1", 1685.88, 907.20], ["TopMetal1", 1736.28, 100.80], ["TopMetal1", 1736.28, 201.60],
  ["TopMetal1", 1736.28, 302.40], ["TopMetal1", 1736.28, 403.20], ["TopMetal1", 1736.28, 504.00], ["TopMetal1", 1736.28, 604.80],
  ["TopMetal1", 1736.28, 705.60], ["TopMetal1", 1736.28, 806.40], ["TopMetal1", 1736.28, 907.20], ["TopMetal1", 1786.68, 100.80],
  ["TopMetal1", 1786.68, 201.60], ["TopMetal1", 1786.68, 302.40], ["TopMetal1", 1786.68, 403.20], ["TopMetal1", 1786.68, 504.00],
  ["TopMetal1", 1786.68, 604.80], ["TopMetal1", 1786.68, 705.60], ["TopMetal1", 1786.68, 806.40], ["TopMetal1", 1786.68, 907.20],
  ["TopMetal1", 1837.08, 100.80], ["TopMetal1", 1837.08, 201.60], ["TopMetal1", 1837.08, 302.40], ["TopMetal1", 1837.08, 403.20],
  ["TopMetal1", 1837.08, 504.00], ["TopMetal1", 1837.08, 604.80], ["TopMetal1", 1837.08, 705.60], ["TopMetal1", 1837.08, 806.40],
  ["TopMetal1", 1837.08, 907.20], ["TopMetal1", 1887.48, 100.80], ["TopMetal1", 1887.48, 201.60], ["TopMetal1", 1887.48, 302.40],
  ["TopMetal1", 1887.48, 403.20], ["TopMetal1", 1887.48, 504.00], ["TopMetal1", 1887.48, 604.80], ["TopMetal1", 1887.48, 705.60],
  ["TopMetal1", 1887.48, 806.40], ["TopMetal1", 1887.48, 907.20],
]
