{
  "top": "modinv",
  "files": [
    "build/eco/counter_clear/rtl/modinv_pkg.sv",
    "build/eco/counter_clear/rtl/modinv.sv",
    "build/eco/counter_clear/rtl/modinv_axi_slave.sv",
    "build/eco/counter_clear/rtl/modinv_batch_unit.sv",
    "build/eco/counter_clear/rtl/modinv_booth_encoder.sv",
    "build/eco/counter_clear/rtl/modinv_booth_rows.sv",
    "build/eco/counter_clear/rtl/modinv_clock_gate.sv",
    "build/eco/counter_clear/rtl/modinv_core_reset.sv",
    "build/eco/counter_clear/rtl/modinv_csa_tree.sv",
    "build/eco/counter_clear/rtl/modinv_engine.sv",
    "build/eco/counter_clear/rtl/modinv_fabric_reset.sv",
    "build/eco/counter_clear/rtl/modinv_job_queue.sv",
    "build/eco/counter_clear/rtl/modinv_mau.sv",
    "build/eco/counter_clear/rtl/modinv_mau_lane.sv",
    "build/eco/counter_clear/rtl/modinv_regs.sv",
    "build/eco/counter_clear/rtl/modinv_reset_entry.sv",
    "build/eco/counter_clear/rtl/modinv_result_queue.sv",
    "build/eco/counter_clear/rtl/modinv_result_stage.sv",
    "build/eco/counter_clear/rtl/modinv_ring_stop.sv",
    "build/eco/counter_clear/rtl/modinv_sequencer.sv",
    "build/eco/counter_clear/rtl/modinv_sram_128x64.sv",
    "build/eco/counter_clear/rtl/modinv_sram_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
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
    "top": "modinv_tb",
    "files": [
      "build/eco/counter_clear/tb/modinv_tb_pkg.sv",
      "build/eco/counter_clear/tb/modinv_tb_axi_master.sv",
      "build/eco/counter_clear/tb/modinv_tb_ring_sink.sv",
      "build/eco/counter_clear/tb/modinv_tb_ring_source.sv",
      "build/eco/counter_clear/tb/modinv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random_p384",
      "+test=random_moduli",
      "+test=ring",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=enable",
      "+test=latency",
      "+test=workload",
      "+test=counter_clear"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/modinv_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config_900.mk",
    "sdc": [
      "constraints/modinv_900_func.sdc"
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
