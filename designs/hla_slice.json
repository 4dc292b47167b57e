{
 "top": "hla_slice",
 "files": [
  "rtl/common/hla_pkg.sv",
  "rtl/common/hla_icg.sv",
  "rtl/common/hla_sram_128x64.sv",
  "rtl/common/hla_sram_256x128.sv",
  "rtl/slice/hla_flow_table.sv",
  "rtl/slice/hla_reset_copy.sv",
  "rtl/slice/hla_return_buffer.sv",
  "rtl/slice/hla_sketch_bank.sv",
  "rtl/slice/hla_slice.sv",
  "rtl/slice/hla_slice_bist.sv",
  "rtl/slice/hla_slice_request.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.943,
   "target_ns": 0.943
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": true
 },
 "bench": {
  "top": "hla_tb",
  "files": [
   "rtl/common/hla_reset_sync.sv",
   "rtl/common/hla_rf_64x64.sv",
   "rtl/common/hla_sync.sv",
   "rtl/top/hla_counters.sv",
   "rtl/top/hla_csr.sv",
   "rtl/top/hla_distributor.sv",
   "rtl/top/hla_export.sv",
   "rtl/top/hla_hash.sv",
   "rtl/top/hla_ingress.sv",
   "rtl/top/hla_keystore.sv",
   "rtl/top/hla_latency.sv",
   "rtl/top/hla_mbist.sv",
   "rtl/top/hla_region_wake.sv",
   "rtl/top/hla_slice_reset.sv",
   "rtl/top/hla_sweeper.sv",
   "rtl/top/hla_tap.sv",
   "rtl/top/hla_top.sv",
   "rtl/top/hla_top_bist.sv",
   "tb/hla_check_pkg.sv",
   "tb/hla_fault_pkg.sv",
   "tb/hla_stim_pkg.sv",
   "tb/hla_model.sv",
   "tb/hla_axil_master.sv",
   "tb/hla_exp_monitor.sv",
   "tb/hla_ing_driver.sv",
   "tb/hla_tap_driver.sv",
   "tb/hla_tb.sv",
   "tb/hla_tests_control.sv",
   "tb/hla_tests_flow.sv",
   "tb/hla_tests_load.sv",
   "tb/hla_traffic.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=hot_slice",
   "+test=quarter",
   "+test=idle",
   "+test=hazards",
   "+test=sweep",
   "+test=resets",
   "+test=mbist",
   "+test=mbist_fault",
   "+test=csr",
   "+test=mixed +seed=2",
   "+test=mixed +seed=3"
  ],
  "instance": "dut.u_slice0"
 },
 "spec": "doc/spec.rst",
 "model": "tb/hla_model.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/hla_slice/config.mk",
  "sdc": [
   "constraints/hla_slice.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": []
 }
}