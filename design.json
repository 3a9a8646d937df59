{
 "top": "bowline_wgc",
 "files": [
  "rtl/bw_pkg.sv",
  "rtl/bw_clock_gate.sv",
  "rtl/bw_counter.sv",
  "rtl/bw_bist_collar.sv",
  "rtl/bw_mem_lb.sv",
  "rtl/bw_mem_rb.sv",
  "rtl/bw_mem_lt.sv",
  "rtl/bw_mem_rf.sv",
  "rtl/bw_mbist.sv",
  "rtl/bw_regs.sv",
  "rtl/bw_input.sv",
  "rtl/bw_extract.sv",
  "rtl/bw_alias.sv",
  "rtl/bw_link.sv",
  "rtl/bw_lane.sv",
  "rtl/bw_lanes.sv",
  "rtl/bw_report.sv",
  "rtl/bowline_wgc.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.695,
   "target_ns": 8.695
  },
  {
   "port": "s_axil_aclk",
   "period_ns": 17.39,
   "target_ns": 17.39
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "s_axil_aresetn",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "bowline_wgc_tb",
  "files": [
   "tb/bowline_wgc_port_checks.sv",
   "tb/bowline_wgc_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 15,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=peak",
   "+test=random",
   "+test=shapes",
   "+test=dense",
   "+test=overflow",
   "+test=overrun_r8",
   "+test=alias",
   "+test=labels",
   "+test=backpressure",
   "+test=resets",
   "+test=registers",
   "+test=bist"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/bowline.py",
 "macros": [
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x16_c2_bm_bist",
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_line_cycles",
  "claimed": 1150
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "A Program-Controlled Method for Memory BIST",
   "Full-Speed Test Design Based on Memory Built-in Self-test"
  ]
 }
}
