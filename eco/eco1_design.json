{
  "top": "rsfec",
  "files": [
    "build/rsfec_eco1/rtl/clock_buffer.v",
    "build/rsfec_eco1/rtl/clock_gate.v",
    "build/rsfec_eco1/rtl/synchronizer.v",
    "build/rsfec_eco1/rtl/reset_synchronizer.v",
    "build/rsfec_eco1/rtl/clock_reset.v",
    "build/rsfec_eco1/rtl/sram_deskew.v",
    "build/rsfec_eco1/rtl/sram_delay.v",
    "build/rsfec_eco1/rtl/rx_demux.v",
    "build/rsfec_eco1/rtl/am_lock.v",
    "build/rsfec_eco1/rtl/lane_gearbox.v",
    "build/rsfec_eco1/rtl/deskew.v",
    "build/rsfec_eco1/rtl/lane_reorder.v",
    "build/rsfec_eco1/rtl/rx_interleave.v",
    "build/rsfec_eco1/rtl/syndrome.v",
    "build/rsfec_eco1/rtl/ribm.v",
    "build/rsfec_eco1/rtl/chien_forney.v",
    "build/rsfec_eco1/rtl/cw_delay.v",
    "build/rsfec_eco1/rtl/corrector.v",
    "build/rsfec_eco1/rtl/tx_frame.v",
    "build/rsfec_eco1/rtl/rs_encoder.v",
    "build/rsfec_eco1/rtl/tx_stripe.v",
    "build/rsfec_eco1/rtl/am_insert.v",
    "build/rsfec_eco1/rtl/tx_mux.v",
    "build/rsfec_eco1/rtl/counters.v",
    "build/rsfec_eco1/rtl/ring_node.v",
    "build/rsfec_eco1/rtl/regs.v",
    "build/rsfec_eco1/rtl/rsfec.v"
  ],
  "inc": [
    "build/rsfec_eco1/rtl"
  ],
  "clocks": [
    {
      "port": "clk_line",
      "period_ns": 0.6588,
      "target_ns": 0.6588
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_line_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rsfec_tb",
    "files": [
      "tb/rsfec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=errors +seed=2",
      "+test=markers +seed=3",
      "+test=skew +seed=4",
      "+test=lockloss +seed=5",
      "+test=resets +seed=6",
      "+test=snapreset +seed=7",
      "+test=phases +seed=8",
      "+test=slip +seed=9",
      "+test=phases +seed=1 +sparse_step=5",
      "+test=cutcorrections +seed=8",
      "+test=phases +seed=8 +sparse_step=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": [
    "model/rs.py",
    "model/frame.py",
    "model/markers.py"
  ],
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/eco1.mk",
    "sdc": [
      "constraints/rsfec_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
