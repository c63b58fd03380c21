{
  "top": "fkns",
  "files": [
    "rtl/fkns_pkg.sv",
    "rtl/lib/fkns_clock_gate.sv",
    "rtl/lib/fkns_sram_256x128.sv",
    "rtl/lib/fkns_sram_256x256.sv",
    "rtl/lib/fkns_sync.sv",
    "rtl/fkns_march.sv",
    "rtl/part_loader.sv",
    "rtl/part_sequencer_lane.sv",
    "rtl/part_sequencer_feed.sv",
    "rtl/part_sequencer_drain.sv",
    "rtl/part_sequencer.sv",
    "rtl/part_fft_butterfly.sv",
    "rtl/part_fft_frame.sv",
    "rtl/part_fft_lane.sv",
    "rtl/part_fft_multiply.sv",
    "rtl/part_fft_order.sv",
    "rtl/part_fft_store.sv",
    "rtl/part_fft_twiddle.sv",
    "rtl/part_fft.sv",
    "rtl/part_gain_digit.sv",
    "rtl/part_gain_divider.sv",
    "rtl/part_gain_lane.sv",
    "rtl/part_gain.sv",
    "rtl/part_noise.sv",
    "rtl/part_profile.sv",
    "rtl/part_buffers.sv",
    "rtl/part_unloader.sv",
    "rtl/part_mbist.sv",
    "rtl/fkns_part.sv",
    "rtl/fkns_strip.sv",
    "rtl/fkns_apb.sv",
    "rtl/fkns_regs.sv",
    "rtl/fkns_profile.sv",
    "rtl/fkns_mbist.sv",
    "rtl/fkns_ingress.sv",
    "rtl/fkns_egress.sv",
    "rtl/fkns.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fkns_tb",
    "files": [
      "tb/fkns_tb_apb.sv",
      "tb/fkns_tb_source.sv",
      "tb/fkns_tb_sink.sv",
      "tb/fkns_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=framing",
      "+test=backpressure",
      "+test=profile",
      "+test=noise",
      "+test=gain_edges",
      "+test=mbist",
      "+test=registers +stuck_macro=u_subsea:180,u_highway:37,u_part0.u_buffers.g_macro[2],u_part1.u_noise.g_macro[0] +stuck_bit=100",
      "+test=roundtrip"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/fkns_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fkns_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fkns/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
