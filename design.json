{
  "top": "chambeshi_are",
  "files": [
    "rtl/are_clock_gate.sv",
    "rtl/are_sync.sv",
    "rtl/are_reset_sync.sv",
    "rtl/are_block_queue_ram.sv",
    "rtl/are_index_ram.sv",
    "rtl/are_result_ram.sv",
    "rtl/are_unit.sv",
    "rtl/are_slice_arbiter.sv",
    "rtl/are_slice.sv",
    "rtl/are_top_arbiter.sv",
    "rtl/are_top_control.sv",
    "rtl/are_top_ingest.sv",
    "rtl/are_top_output_queue.sv",
    "rtl/are_top_receive.sv",
    "rtl/are_top_reset.sv",
    "rtl/are_top_scheduler.sv",
    "rtl/are_top_status.sv",
    "rtl/are_ahb_slave.sv",
    "rtl/are_top_counter.sv",
    "rtl/are_top_chain.sv",
    "rtl/are_top_sent.sv",
    "rtl/chambeshi_are.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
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
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "are_tb",
    "files": [
      "tb/are_tb_pkg.sv",
      "tb/are_tb_dma.sv",
      "tb/are_tb_switch.sv",
      "tb/are_tb_writeback.sv",
      "tb/are_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sparse",
      "+test=stream_end",
      "+test=faults",
      "+test=core_reset",
      "+test=ahb_reset",
      "+test=config",
      "+test=backpressure",
      "+test=fill_burst",
      "+test=latency",
      "+test=core_reset +seed=2",
      "+test=backpressure +seed=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/are_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256",
    "are_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/chambeshi_are/config.mk",
    "sdc": [
      "constraints/chambeshi_are.func.sdc"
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
