{
 "top": "wivenhoe_rtr",
 "files": [
  "rtl/rtr_pkg.sv",
  "rtl/rtr_clock_gate.sv",
  "rtl/rtr_sram_256x64.sv",
  "rtl/rtr_sram_256x32.sv",
  "rtl/rtr_decode.sv",
  "rtl/rtr_addr_route.sv",
  "rtl/rtr_id_route.sv",
  "rtl/rtr_tag_alloc.sv",
  "rtl/rtr_decision.sv",
  "rtl/rtr_out_queue.sv",
  "rtl/rtr_slice.sv",
  "rtl/rtr_sync.sv",
  "rtl/rtr_sram_128x64_2p.sv",
  "rtl/rtr_tag_arbiter.sv",
  "rtl/rtr_tag_bank.sv",
  "rtl/rtr_tag_xbar.sv",
  "rtl/rtr_config.sv",
  "rtl/rtr_sensor_seq.sv",
  "rtl/wivenhoe_rtr.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.909,
   "target_ns": 0.909
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "wivenhoe_rtr_tb",
  "files": [
   "macros/thermal_sensor_env.sv",
   "tb/rtr_ref_model.sv",
   "tb/wivenhoe_rtr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=backpressure",
   "+test=mgmt_live",
   "+test=reset",
   "+test=errors",
   "+test=tag_pressure",
   "+test=banks",
   "+test=window",
   "+test=completions",
   "+test=flush",
   "+test=translate",
   "+test=sensor"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "tb/rtr_ref_model.sv",
 "macros": [
  "rtr_slice",
  "fakeram_256x64",
  "fakeram7_256x32",
  "fakeregfile_128x64",
  "thermal_sensor"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/wivenhoe_rtr.sdc"
  ]
 },
 "goal": {
  "figure": "bench_slice_mheaders_per_s",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
