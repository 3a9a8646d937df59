# Functional mode, memory BIST included

create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name s_axil_aclk -period 17.39 [get_ports s_axil_aclk]

# Scan held off
# The tester never drives scan_en or test_mode in mission mode, so both are timed at 0. The flow reads
# flow.sdc instead, which leaves them free so that scan paths get hold repair.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/func_ports.sdc
