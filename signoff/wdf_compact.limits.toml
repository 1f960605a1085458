kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 7.407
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

# Outline of the compact derivative: at least 20% under the 1,814,741 um2 of
# releases 1.0 to 2.1, in a slot of 1,700 x 850 um, twice as wide as tall.
[[goal]]
figure = "die_area_um2"
max = 1445000

# Workload power 10% below release 1.3's 22.89 mW at the same period.
[[goal]]
figure = "power_mw"
max = 20.6

# Setup margin kept for the gap between sign-off and the views' SPEF with fill
# at the corners' RC (0.12 ns on release 1.3) and the newer cell Liberty
# (0.11 ns).
[[goal]]
figure = "setup_slack_ns"
min = 0.25
