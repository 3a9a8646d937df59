# Implementation constraints: functional clocks, with scan_en and test_mode left free

create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name s_axil_aclk -period 17.39 [get_ports s_axil_aclk]

source constraints/func_ports.sdc
