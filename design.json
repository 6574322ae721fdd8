{
 "top": "woldgate_tap",
 "files": [
  "rtl/gf256_pkg.sv",
  "rtl/woldgate_pkg.sv",
  "rtl/chien_forney.sv",
  "rtl/clock_gate.sv",
  "rtl/config_unit.sv",
  "rtl/elastic_buffer.sv",
  "rtl/key_equation_solver.sv",
  "rtl/lane_front_end.sv",
  "rtl/lane_link.sv",
  "rtl/link_follower.sv",
  "rtl/link_queues.sv",
  "rtl/merge.sv",
  "rtl/ram_128x64.sv",
  "rtl/ram_256x64.sv",
  "rtl/record_queue.sv",
  "rtl/regfile_64x64.sv",
  "rtl/reset_sync.sv",
  "rtl/rs_corrector.sv",
  "rtl/rs_decoder.sv",
  "rtl/rs_gearbox.sv",
  "rtl/rs_syndromes.sv",
  "rtl/settings_receiver.sv",
  "rtl/settings_sender.sv",
  "rtl/stamp_counter.sv",
  "rtl/synchronizer.sv",
  "rtl/time_record.sv",
  "rtl/woldgate_tap.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.6779,
   "target_ns": 0.6779
  },
  {
   "port": "lane_clk0",
   "period_ns": 3.9988,
   "target_ns": 3.9988
  },
  {
   "port": "lane_clk1",
   "period_ns": 3.9988,
   "target_ns": 3.9988
  },
  {
   "port": "lane_clk2",
   "period_ns": 3.9988,
   "target_ns": 3.9988
  },
  {
   "port": "lane_clk3",
   "period_ns": 3.9988,
   "target_ns": 3.9988
  }
 ],
 "reset": {
  "port": "core_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "lane_rst_n0",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n1",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n2",
   "active": "low",
   "sync": false
  },
  {
   "port": "lane_rst_n3",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "woldgate_tap_tb",
  "files": [
   "tb/woldgate_tb_lane.sv",
   "tb/woldgate_tap_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "timescale": "1ps/100fs",
  "plusargs": [
   "+test=workload",
   "+test=latency",
   "+test=deskew",
   "+test=resets",
   "+test=config",
   "+test=errors",
   "+test=review",
   "+test=cable_skew",
   "+test=lane_stop"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "model/woldgate_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_128x64",
  "fakeregfile_64x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/woldgate_tap_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_tapped_gbps",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}