# CLOCK DOMAIN CROSSINGS
# pix_clk and apb_clk are asynchronous. Every path between them ends on a
# wdf_sync first stage or on a holding register that a synchronized request
# qualifies, so only the wire and cell delay is bounded, to the 165 MHz pixel
# period less margin, without clock latency.
set_max_delay 5.7 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks apb_clk]
# Same bound and reason in the APB to pixel direction.
set_max_delay 5.7 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks pix_clk]
# Hold between unrelated clocks has no meaning, the synchronizers take care of it.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks apb_clk]
# Same reason in the APB to pixel direction.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks pix_clk]

# RESETS
# Both resets are asserted asynchronously. In function they reach only the
# clear pins of their wdf_reset_sync flops, and in test mode the bypass takes
# them to every flop, so their delay is bounded like a crossing, in shift too.
set_max_delay 5.7 -ignore_clock_latency -from [get_ports {pix_rst_n apb_rst_n}]
# An asynchronous input has no hold relation to either clock.
set_false_path -hold -from [get_ports {pix_rst_n apb_rst_n}]
