{
  "top": "vtc_top",
  "files": [
    "rtl/vtc_pkg.sv",
    "rtl/vtc_activity.sv",
    "rtl/vtc_ahb_slave.sv",
    "rtl/vtc_bank.sv",
    "rtl/vtc_bank_fifo.sv",
    "rtl/vtc_clamp.sv",
    "rtl/vtc_clock_gate.sv",
    "rtl/vtc_control.sv",
    "rtl/vtc_crossbar.sv",
    "rtl/vtc_decoder.sv",
    "rtl/vtc_decoder_bc1.sv",
    "rtl/vtc_decoder_bc4.sv",
    "rtl/vtc_fifo.sv",
    "rtl/vtc_l0.sv",
    "rtl/vtc_l2_port.sv",
    "rtl/vtc_lane.sv",
    "rtl/vtc_power_ctrl.sv",
    "rtl/vtc_registers.sv",
    "rtl/vtc_request_stage.sv",
    "rtl/vtc_result_arbiter.sv",
    "rtl/vtc_result_buffer.sv",
    "rtl/vtc_round_robin.sv",
    "rtl/vtc_sequencer.sv",
    "rtl/vtc_slice.sv",
    "rtl/vtc_sram_data.sv",
    "rtl/vtc_sram_park.sv",
    "rtl/vtc_sram_tag.sv",
    "rtl/vtc_sync.sv",
    "rtl/vtc_texel_join.sv",
    "rtl/vtc_top.sv",
    "rtl/vtc_tracker.sv",
    "models/fakeram_256x128.sv",
    "models/fakeram7_64x28.sv",
    "models/fakeram7_64x256.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vtc_tb",
    "files": [
      "tb/vtc_tb_pkg.sv",
      "tb/vtc_tb_l2.sv",
      "tb/vtc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/decode_vectors.hex",
      "tests/cases/footprint_vectors.hex",
      "tests/cases/uneven_stream.hex",
      "tests/cases/uneven_stream_parked.hex",
      "tests/cases/uneven_stream_lowest.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=uneven",
      "+test=hits",
      "+test=stall",
      "+test=power",
      "+test=walk",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=l1_miss",
      "+test=credits",
      "+test=invalidate",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "ref/vtc_ref.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28",
    "fakeram7_64x256",
    "vtc_slice"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
