# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.030 [all_inputs]
set_load 0.030 [all_outputs]

source /opt/signoff/sdc.tcl
set pix_outside [at_mean_arrival pix_clk]
set apb_outside [at_mean_arrival apb_clk]

# PIXEL INPUT
set pixel_inputs [get_ports {pix_in_tvalid pix_in_tdata[*] pix_in_tuser pix_in_tlast}]
set_input_delay {*}$pix_outside -max 3.3 $pixel_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_inputs

# BAND AND SEAM OUTPUT
set east_outputs [get_ports {band_out_* seam_out_*}]
set_output_delay {*}$pix_outside -max 3.7 $east_outputs
set_output_delay {*}$pix_outside -min 0.0 $east_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN
# Chains 0 to 6 shift on pix_clk and chain 7 on apb_clk.
set pix_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pix_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$pix_outside -max $scan_budget $pix_scan_inputs
set_input_delay {*}$pix_outside -min 0.0 $pix_scan_inputs
set_output_delay {*}$pix_outside -max $scan_budget $pix_scan_outputs
set_output_delay {*}$pix_outside -min 0.0 $pix_scan_outputs
set_input_delay {*}$apb_outside -max $scan_budget [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max $scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[7]}]
