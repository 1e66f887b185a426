{
 "top": "vanderhoof_hpu",
 "files": [
  "rtl/clock_gate.v",
  "rtl/hpu_background.v",
  "rtl/hpu_echo_fifo.v",
  "rtl/hpu_filter.v",
  "rtl/hpu_finalize.v",
  "rtl/hpu_input.v",
  "rtl/hpu_passthrough.v",
  "rtl/hpu_peak.v",
  "rtl/hpu_pileup.v",
  "rtl/hpu_reset.v",
  "rtl/hpu_ring.v",
  "rtl/hpu_ring_core.v",
  "rtl/hpu_sequencer.v",
  "rtl/sram_128x64.v",
  "rtl/sram_256x64.v",
  "rtl/sync_bit.v",
  "rtl/sync_reset.v",
  "rtl/vanderhoof_hpu.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 0.941,
   "target_ns": 0.941
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "hpu_tb",
  "files": [
   "tb/hpu_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=backpressure",
   "+test=framing",
   "+test=extremes",
   "+test=templates",
   "+test=ring",
   "+test=random +seed=1",
   "+test=random +seed=2"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/hpu_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_histogram",
  "claimed": 520
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}