# Implementation constraints: functional clocks, with scan_en and test_mode left free

create_clock -name clk -period 8.695 [get_ports clk]
create_clock -name s_axil_aclk -period 17.39 [get_ports s_axil_aclk]

source constraints/func_ports.sdc

# Test controls at shift speed
# The flow has no shift clocks, so paths from scan_en and test_mode are timed against clk over three of its
# cycles (26.085 ns). Less the 3.478 ns input delay and the uncertainty that leaves 22.36 ns, a little inside the
# 23.75 ns that shift mode gives scan_en at sign-off. The cycles are counted on clk, the launching clock, so that
# paths into s_axil_aclk flops get the same three, and the hold check stays at the launch edge. This holds only
# while every value of the two pins lasts at least three cycles of clk, which the testbench's port checks assert.
set test_controls [get_ports {scan_en test_mode}]
set_multicycle_path -setup -start 3 -from $test_controls
set_multicycle_path -hold -start 2 -from $test_controls
