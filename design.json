{
  "top": "rsfec",
  "files": [
    "rtl/clock_buffer.v",
    "rtl/clock_gate.v",
    "rtl/synchronizer.v",
    "rtl/reset_synchronizer.v",
    "rtl/clock_reset.v",
    "rtl/sram_deskew.v",
    "rtl/sram_delay.v",
    "rtl/rx_demux.v",
    "rtl/am_lock.v",
    "rtl/lane_gearbox.v",
    "rtl/deskew.v",
    "rtl/lane_reorder.v",
    "rtl/rx_interleave.v",
    "rtl/syndrome.v",
    "rtl/ribm.v",
    "rtl/chien_forney.v",
    "rtl/cw_delay.v",
    "rtl/corrector.v",
    "rtl/tx_frame.v",
    "rtl/rs_encoder.v",
    "rtl/tx_stripe.v",
    "rtl/am_insert.v",
    "rtl/tx_mux.v",
    "rtl/counters.v",
    "rtl/ring_node.v",
    "rtl/regs.v",
    "rtl/rsfec.v"
  ],
  "inc": [
    "rtl"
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
      "+test=cutpair +seed=1 +watchdog_ns=150000",
      "+test=bitslip +seed=1"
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
    "config": "Makefile",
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
