# Scan shift, and capture at the shift rate

create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name s_axil_aclk -period 40.0 [get_ports s_axil_aclk]

# Test mode held on
# test_mode is set before the first shift of a test and kept until after the last capture, so it launches no edge
# that a flop samples. Held at 1 it keeps every clock gate open, and the gates' test enables are then constant.
set_case_analysis 1 [get_ports test_mode]

source constraints/common.sdc

# Every port at 40% of its clock
# scan_en is free here and gets the same budget, so its tree into every scan enable is timed. The scan flops'
# checks at D carry no condition on SCE, so the functional paths are timed too, as a capture at 25 MHz uses them.
set budget [expr {0.4 * [get_property [get_clocks clk] period]}]
set core_clock [at_mean_arrival clk]
set axi_clock [at_mean_arrival s_axil_aclk]

set core_ports {pix_* dfx_* rst_n scan_* test_mode mbist_*}
set core_inputs [get_ports $core_ports -filter "direction == input"]
set core_outputs [get_ports $core_ports -filter "direction == output"]
set_input_delay {*}$core_clock -max $budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

set axi_ports {s_axil_aresetn s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*}
set axi_inputs [get_ports $axi_ports -filter "direction == input"]
set axi_outputs [get_ports $axi_ports -filter "direction == output"]
set_input_delay {*}$axi_clock -max $budget $axi_inputs
set_input_delay {*}$axi_clock -min 0.0 $axi_inputs
set_output_delay {*}$axi_clock -max $budget $axi_outputs
set_output_delay {*}$axi_clock -min 0.0 $axi_outputs
