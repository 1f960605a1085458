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
