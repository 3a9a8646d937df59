# Bowline-WGC sign-off configuration: the implementation's part. The targets are in the locked limits file.
include = "signoff/bowline_wgc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's extra rules run on one core and take over an hour on a die of this size. A release of more than
# 10,000 cells leaves them out too, so every run here uses the main rules only.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains and their ports are stitched in the flow after synthesis.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the flow after synthesis"

# A chain that passes from s_axil_aclk flops to clk flops holds its data for half a cycle in a lockup latch.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latch where a chain passes from s_axil_aclk flops to clk flops"

# AXI4-Lite ports that the register file does not need. The registers are word-aligned and at most 16 bits wide,
# and every write writes the whole word (interface specification, register map).
[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wstrb[0]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]",
         "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]",
         "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "address bits 1:0, byte strobes and data bits 31:16 are not used by any register"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_rresp[0]", "s_axil_rresp[1]"]
reason = "every AXI4-Lite access completes with OKAY; the interface has no error response"

# Memory BIST with one SRAM cell held stuck, and once with none
[[extra_bench]]
top = "bowline_wgc_fault_tb"
files = ["tb/bowline_wgc_port_checks.sv", "tb/bowline_wgc_fault_tb.sv"]
plusargs = ["+memory=none", "+memory=rb4", "+memory=lt0"]
timescale = "1ns/1ps"
