{
 "top": "fex_top",
 "files": [
  "rtl/common/fex_clock_gate.sv",
  "rtl/common/fex_sram_256x256.sv",
  "rtl/common/fex_sram_256x64.sv",
  "rtl/common/fex_sync.sv",
  "rtl/stripe/fex_describer.sv",
  "rtl/stripe/fex_descriptor_accumulator.sv",
  "rtl/stripe/fex_detector.sv",
  "rtl/stripe/fex_detector_size.sv",
  "rtl/stripe/fex_frame_control.sv",
  "rtl/stripe/fex_haar_buffer.sv",
  "rtl/stripe/fex_haar_lane.sv",
  "rtl/stripe/fex_integral_buffer.sv",
  "rtl/stripe/fex_integral_generator.sv",
  "rtl/stripe/fex_keypoint_link.sv",
  "rtl/stripe/fex_keypoint_queue.sv",
  "rtl/stripe/fex_lattice_fetch.sv",
  "rtl/stripe/fex_lattice_store.sv",
  "rtl/stripe/fex_pixel_input.sv",
  "rtl/stripe/fex_response_lines.sv",
  "rtl/stripe/fex_ring_node_stripe.sv",
  "rtl/stripe/fex_ring_packet.sv",
  "rtl/stripe/fex_sample_control.sv",
  "rtl/stripe/fex_status_crossing.sv",
  "rtl/stripe/fex_stripe.sv",
  "rtl/stripe/fex_suppression.sv",
  "rtl/top/fex_cfg_crossing.sv",
  "rtl/top/fex_desc_buffer.sv",
  "rtl/top/fex_link_buffer.sv",
  "rtl/top/fex_merge.sv",
  "rtl/top/fex_norm_scale.sv",
  "rtl/top/fex_normalizer.sv",
  "rtl/top/fex_packer.sv",
  "rtl/top/fex_pixel_dealer.sv",
  "rtl/top/fex_reset_sync.sv",
  "rtl/top/fex_ring_node_top.sv",
  "rtl/top/fex_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "ring_clk",
   "period_ns": 4.0,
   "target_ns": 4.0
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
  "top": "fex_tb",
  "files": [
   "tb/fex_bench_probe.sv",
   "tb/models/ICGx1_ASAP7_75t_R.sv",
   "tb/fex_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=core_reset",
   "+test=ring_reset",
   "+test=backpressure",
   "+test=queue_full",
   "+test=burst21",
   "+test=config",
   "+test=row_turns",
   "+test=mixed21",
   "+test=edges",
   "+test=group_turn",
   "+test=config_hold"
  ]
 },
 "spec": "doc/specification.rst",
 "model": "model/fex_model.py",
 "macros": [
  "fakeram_256x64",
  "fakeram7_256x256",
  "fex_stripe"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/top/config.mk",
  "sdc": [
   "flow/constraints/fex_top.func.sdc"
  ]
 },
 "goal": null,
 "lineage": {
  "kind": "own",
  "documents": [
   "A 470mV 2.7mW Feature Extraction-Accelerator for Micro-Autonomous Vehicle Navigation in 28nm CMOS (ISSCC 2015, paper 9.7)"
  ]
 }
}
