# Port budgets at speed, by interface

source constraints/common.sdc

set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival s_axil_aclk]

# Pixel input, west edge
set pixel_inputs [get_ports {pix_tdata pix_tvalid pix_tlast pix_tuser}]
set_input_delay {*}$core_clock -max 5.65 $pixel_inputs
set_input_delay {*}$core_clock -min 0.0 $pixel_inputs
set_output_delay {*}$core_clock -max 5.65 [get_ports pix_tready]
set_output_delay {*}$core_clock -min 0.0 [get_ports pix_tready]

# Defect output, east edge
set defect_outputs [get_ports {dfx_tdata dfx_tvalid dfx_tlast}]
set_input_delay {*}$core_clock -max 3.9 [get_ports dfx_tready]
set_input_delay {*}$core_clock -min 0.0 [get_ports dfx_tready]
set_output_delay {*}$core_clock -max 3.9 $defect_outputs
set_output_delay {*}$core_clock -min 0.0 $defect_outputs

# AXI4-Lite and its reset, south edge
set axi_ports {s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}
set axi_inputs [get_ports $axi_ports -filter "direction == input"]
set axi_outputs [get_ports $axi_ports -filter "direction == output"]
set_input_delay {*}$axi_clock -max 8.7 $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max 8.7 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs

# Test, BIST and core reset pins, south edge
set test_budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set test_inputs [get_ports {rst_n scan_en test_mode scan_in mbist_start}]
set test_outputs [get_ports {scan_out mbist_done mbist_fail}]
set_input_delay {*}$core_clock -max $test_budget $test_inputs
set_input_delay {*}$core_clock -min 0.0 $test_inputs
set_output_delay {*}$core_clock -max $test_budget $test_outputs
set_output_delay {*}$core_clock -min 0.0 $test_outputs
