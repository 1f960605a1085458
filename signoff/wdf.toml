include = "signoff/wdf.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/syn/wdf.v"
def = "build/flow/results/ihp-sg13g2/wdf/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/wdf/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdf_shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"
