{
 "top": "vanderhoof_hpu",
 "files": [
  "build/eco1/rtl/clock_gate.v",
  "build/eco1/rtl/hpu_background.v",
  "build/eco1/rtl/hpu_echo_fifo.v",
  "build/eco1/rtl/hpu_filter.v",
  "build/eco1/rtl/hpu_finalize.v",
  "build/eco1/rtl/hpu_input.v",
  "build/eco1/rtl/hpu_passthrough.v",
  "build/eco1/rtl/hpu_peak.v",
  "build/eco1/rtl/hpu_pileup.v",
  "build/eco1/rtl/hpu_reset.v",
  "build/eco1/rtl/hpu_ring.v",
  "build/eco1/rtl/hpu_ring_core.v",
  "build/eco1/rtl/hpu_sequencer.v",
  "build/eco1/rtl/sram_128x64.v",
  "build/eco1/rtl/sram_256x64.v",
  "build/eco1/rtl/sync_bit.v",
  "build/eco1/rtl/sync_reset.v",
  "build/eco1/rtl/vanderhoof_hpu.v"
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
   "build/eco1/tb/hpu_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco1/tests/cases"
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
   "+test=random +seed=2",
   "+test=limits",
   "+test=limit_changes"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "build/eco1/model/hpu_model.py",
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
