kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Crossing and reset bounds stay below the 165 MHz pixel period.
[timing]
max_delay_ns = 5.7

# 165 MHz grade for a 120 frame/s detector: 1,312 x 1,024 x 120 pixel cycles
# per second is 161.2 MHz.
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 6.061
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# The neighbours' budgets keep their nanoseconds at the faster clock.
[[timing.port]]
name = "pix_in_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "band_out_*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "seam_out_*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 30

# Cycle counts are those of the 135 MHz grade.
[[goal]]
figure = "bench_band_pixels_per_line"
min = 128
max = 128

[[goal]]
figure = "bench_tracker_update_cycles"
max = 26

[[goal]]
figure = "bench_output_latency_min_cycles"
min = 6600
max = 6600

[[goal]]
figure = "bench_output_latency_max_cycles"
min = 6600
max = 6600

# Function of release 1.3.
[[goal]]
figure = "bench_zero_threshold_flags"
max = 0

[[goal]]
figure = "bench_threshold_one_flags"
min = 1

[[goal]]
figure = "bench_centre_error_max_lsb"
max = 1

# Drop-in outline of the 135 MHz grade: 1905.12 x 952.56 um.
[[goal]]
figure = "die_area_um2"
min = 1814000
max = 1815500

# Workload power of release 1.3 at 135 MHz, so that one power budget holds
# for either grade.
[[goal]]
figure = "power_mw"
max = 22.8

# Setup margin kept for the gap between sign-off and the views' SPEF with fill
# at the corners' RC and the newer cell Liberty, as in release 1.4.
[[goal]]
figure = "setup_slack_ns"
min = 0.25
