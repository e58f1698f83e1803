{
  "top": "modinv_pair",
  "files": [
    "rtl/modinv_pkg.sv",
    "rtl/modinv.sv",
    "rtl/modinv_axi_slave.sv",
    "rtl/modinv_batch_unit.sv",
    "rtl/modinv_booth_encoder.sv",
    "rtl/modinv_booth_rows.sv",
    "rtl/modinv_clock_gate.sv",
    "rtl/modinv_core_reset.sv",
    "rtl/modinv_csa_tree.sv",
    "rtl/modinv_engine.sv",
    "rtl/modinv_fabric_reset.sv",
    "rtl/modinv_job_queue.sv",
    "rtl/modinv_mau.sv",
    "rtl/modinv_mau_lane.sv",
    "rtl/modinv_regs.sv",
    "rtl/modinv_reset_entry.sv",
    "rtl/modinv_result_queue.sv",
    "rtl/modinv_result_stage.sv",
    "rtl/modinv_ring_stop.sv",
    "rtl/modinv_sequencer.sv",
    "rtl/modinv_sram_128x64.sv",
    "rtl/modinv_sram_64x64.sv",
    "rtl/pair/modinv_pair.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "modinv_pair_tb",
    "files": [
      "tb/modinv_tb_pkg.sv",
      "tb/modinv_tb_axi_master.sv",
      "tb/modinv_tb_ring_sink.sv",
      "tb/modinv_tb_ring_source.sv",
      "tb/pair/modinv_pair_tb_response_check.sv",
      "tb/pair/modinv_pair_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=jobs",
      "+test=jobs_swapped",
      "+test=p384",
      "+test=registers",
      "+test=passthrough",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/modinv_model.py",
  "macros": [
    "modinv",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/modinv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_inversion",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}