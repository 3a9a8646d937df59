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
