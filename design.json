{
 "top": "lmr_top",
 "files": [
  "rtl/common/lmr_pkg.sv",
  "rtl/common/lmr_sync.sv",
  "rtl/common/lmr_sync_areset.sv",
  "rtl/common/lmr_reset_sync.sv",
  "rtl/common/lmr_clock_gate.sv",
  "rtl/common/lmr_clock_mux.sv",
  "rtl/mod/lmr_prbs_check.sv",
  "rtl/mod/lmr_lane_check.sv",
  "rtl/mod/lmr_accumulator.sv",
  "rtl/mod/lmr_window.sv",
  "rtl/mod/lmr_offset_codes.sv",
  "rtl/mod/lmr_elastic_buffer.sv",
  "rtl/mod/lmr_deskew.sv",
  "rtl/mod/lmr_remap.sv",
  "rtl/mod/lmr_drain.sv",
  "rtl/mod/lmr_mod.sv",
  "rtl/top/lmr_top_pkg.sv",
  "rtl/top/lmr_count_ram.sv",
  "rtl/top/lmr_hist_ram.sv",
  "rtl/top/lmr_root_gate.sv",
  "rtl/top/lmr_remap_select.sv",
  "rtl/top/lmr_cfg_slice.sv",
  "rtl/top/lmr_status_slice.sv",
  "rtl/top/lmr_hist_slice.sv",
  "rtl/top/lmr_count_engine.sv",
  "rtl/top/lmr_history.sv",
  "rtl/top/lmr_flit_out.sv",
  "rtl/top/lmr_link.sv",
  "rtl/top/lmr_scheduler.sv",
  "rtl/top/lmr_repair.sv",
  "rtl/top/lmr_idle.sv",
  "rtl/top/lmr_sb_rx.sv",
  "rtl/top/lmr_sb_tx.sv",
  "rtl/top/lmr_ring_node.sv",
  "rtl/top/lmr_regs.sv",
  "rtl/top/lmr_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "wclk0",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "wclk1",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "wclk2",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "wclk3",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  },
  {
   "port": "scan_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "wrst0_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "wrst1_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "wrst2_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "wrst3_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "lmr_tb",
  "files": [
   "tb/models/fakeram_256x128.v",
   "tb/models/fakeram7_256x34.v",
   "tb/lmr_tb_pkg.sv",
   "tb/lmr_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=sweep",
   "+test=training",
   "+test=repair",
   "+test=resets",
   "+test=idle",
   "+test=ring",
   "+test=ebuf",
   "+test=skew",
   "+test=phase",
   "+test=wclk_stop",
   "+test=align_fail"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/lmr_tb_pkg.sv",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x34",
  "lmr_mod"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/lmr_top/config.mk",
  "sdc": [
   "constraints/lmr_top_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}