{
 "top": "bse_top",
 "files": [
  "rtl/bse_adder.v",
  "rtl/bse_axil.v",
  "rtl/bse_clock_gate.v",
  "rtl/bse_clock_mux.v",
  "rtl/bse_coarse.v",
  "rtl/bse_coarse_power.v",
  "rtl/bse_combiner.v",
  "rtl/bse_core.v",
  "rtl/bse_core_bist.v",
  "rtl/bse_core_regs.v",
  "rtl/bse_dft4x4.v",
  "rtl/bse_dl_bus.v",
  "rtl/bse_fine.v",
  "rtl/bse_fine_mac.v",
  "rtl/bse_fine_sequencer.v",
  "rtl/bse_float.v",
  "rtl/bse_history.v",
  "rtl/bse_ingest.v",
  "rtl/bse_lite_bridge.v",
  "rtl/bse_mbist.v",
  "rtl/bse_panel.v",
  "rtl/bse_panel_csa.v",
  "rtl/bse_panel_ingest.v",
  "rtl/bse_pass_queue.v",
  "rtl/bse_pick.v",
  "rtl/bse_rank.v",
  "rtl/bse_results.v",
  "rtl/bse_shift_phase.v",
  "rtl/bse_square.v",
  "rtl/bse_sram_256x128.v",
  "rtl/bse_sram_256x32.v",
  "rtl/bse_sram_64x256.v",
  "rtl/bse_sync.v",
  "rtl/bse_top.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.9042,
   "target_ns": 0.9042
  },
  {
   "port": "scan_clk",
   "period_ns": 5.0,
   "target_ns": 5.0
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "s_axil_aresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "bse_tb",
  "files": [
   "tb/bse_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "defines": [
   "FINE_MULTS=4"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=core_reset",
   "+test=lite_reset",
   "+test=backpressure",
   "+test=tvalid_gaps +seed=3",
   "+test=weights",
   "+test=registers",
   "+test=bist",
   "+test=exponent",
   "+test=discard",
   "+test=recovery",
   "+test=scan"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/bse_model.py",
 "macros": [
  "bse_panel",
  "fakeram_256x128",
  "fakeram7_256x32",
  "fakeram7_64x256"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/bse_top/config.mk",
  "sdc": [
   "constraints/bse_top_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}