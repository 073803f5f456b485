{
 "top": "sdu_part",
 "files": [
  "rtl/sdu_pkg.sv",
  "rtl/sdu_sync.sv",
  "rtl/sdu_clock_gate.sv",
  "rtl/sdu_sram_128x64.sv",
  "rtl/sdu_sram_64x64.sv",
  "rtl/sdu_unpacker.sv",
  "rtl/sdu_deskew.sv",
  "rtl/sdu_crossing_counter.sv",
  "rtl/sdu_aligner.sv",
  "rtl/sdu_converter.sv",
  "rtl/sdu_route_queue.sv",
  "rtl/sdu_lane_pass.sv",
  "rtl/sdu_part_regs.sv",
  "rtl/sdu_part.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.909,
   "target_ns": 0.909
  },
  {
   "port": "clk_link",
   "period_ns": 3.125,
   "target_ns": 3.125
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_link_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "sdu_tb",
  "files": [
   "rtl/sdu_merge.sv",
   "rtl/sdu_reg_port.sv",
   "rtl/sdu_top_regs.sv",
   "rtl/sdu_fast_control.sv",
   "rtl/sdu_reset_sync.sv",
   "rtl/sdu_top.sv",
   "model/sdu_model_pkg.sv",
   "tb/sdu_bench_if.sv",
   "tb/sdu_bench_pkg.sv",
   "tb/sdu_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=dense",
   "+test=merge",
   "+test=errors",
   "+test=run",
   "+test=skew",
   "+test=credit",
   "+test=reset_each",
   "+test=reset_all +verilator+rand+reset+2",
   "+test=fault",
   "+test=registers"
  ],
  "instance": "dut.u_part_0",
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "model/sdu_model_pkg.sv",
 "macros": [
  "fakeregfile_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/flow.mk",
  "sdc": [
   "constraints/sdu_part.sdc"
  ]
 },
 "goal": {
  "figure": "bench_stubs_per_crossing",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}