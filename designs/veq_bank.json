{
 "top": "veq_bank",
 "files": [
  "rtl/veq_pkg.sv",
  "rtl/common/veq_clock_gate.sv",
  "rtl/common/veq_rf_64x64.sv",
  "rtl/common/veq_sram_256x128.sv",
  "rtl/bank/veq_bank.sv",
  "rtl/bank/veq_bank_counter.sv",
  "rtl/bank/veq_bank_payload.sv",
  "rtl/bank/veq_bank_stash.sv",
  "rtl/bank/veq_bank_way_check.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.111,
   "target_ns": 1.111
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "veq_tb",
  "files": [
   "rtl/common/veq_rf_128x64.sv",
   "rtl/common/veq_sync2.sv",
   "rtl/ring/veq_ring.sv",
   "rtl/ring/veq_ring_aw.sv",
   "rtl/ring/veq_ring_count.sv",
   "rtl/ring/veq_ring_issue.sv",
   "rtl/ring/veq_ring_msi.sv",
   "rtl/ring/veq_ring_pipe.sv",
   "rtl/ring/veq_ring_skid.sv",
   "rtl/ring/veq_ring_sync.sv",
   "rtl/ring/veq_ring_wdata.sv",
   "rtl/top/veq_top.sv",
   "rtl/top/veq_top_dispatch.sv",
   "rtl/top/veq_top_flow.sv",
   "rtl/top/veq_top_ingress.sv",
   "rtl/top/veq_top_reset.sv",
   "rtl/top/veq_top_response.sv",
   "rtl/top/veq_top_return_merge.sv",
   "rtl/top/veq_top_sensor_if.sv",
   "models/fakeram_256x128.v",
   "models/fakeregfile_64x64.v",
   "models/fakeregfile_128x64.v",
   "tb/veq_tb_pkg.sv",
   "tb/veq_ref_model.sv",
   "tb/veq_axi_slave.sv",
   "tb/droop_sensor_model.sv",
   "tb/veq_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=reset",
   "+test=backpressure",
   "+test=overflow",
   "+test=table",
   "+test=errors",
   "+test=sync",
   "+test=msi,deferred_timer",
   "+test=config",
   "+test=ordering",
   "+test=credits",
   "+test=random +seed=3"
  ],
  "instance": "dut.u_bank0"
 },
 "spec": "doc/spec.rst",
 "model": "tb/veq_ref_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/veq_bank/config.mk",
  "sdc": [
   "constraints/veq_bank_func.sdc",
   "constraints/veq_bank_shift.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
