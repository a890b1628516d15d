{
  "top": "sangli_mma",
  "files": [
    "rtl/mma_sync.sv",
    "rtl/mma_reset_sync.sv",
    "rtl/mma_clock_gate.sv",
    "rtl/mma_clock_mux.sv",
    "rtl/mma_regfile_bank.sv",
    "rtl/mma_lane.sv",
    "rtl/mma_op_queue.sv",
    "rtl/mma_write_path.sv",
    "rtl/mma_readout.sv",
    "rtl/mma_status.sv",
    "rtl/mma_ring.sv",
    "rtl/mma_tile_sequencer.sv",
    "rtl/mma_a_collector.sv",
    "rtl/mma_b_collector.sv",
    "rtl/mma_c_collector.sv",
    "rtl/mma_crossbar.sv",
    "rtl/mma_writeback.sv",
    "rtl/sangli_mma.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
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
    "top": "sangli_mma_tb",
    "files": [
      "tb/sangli_mma_tb_pkg.sv",
      "tb/sangli_mma_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/dot2_vectors.hex"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=special",
      "+test=backpressure +seed=3",
      "+test=lanes",
      "+test=illegal +seed=4",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=status_window",
      "+test=ring_frame",
      "+test=ordering"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mma_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sangli_mma.func.sdc"
    ]
  },
  "goal": {
    "figure": "tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
