{
  "top": "modinv",
  "files": [
    "build/eco/axi_valid/rtl/modinv_pkg.sv",
    "build/eco/axi_valid/rtl/modinv.sv",
    "build/eco/axi_valid/rtl/modinv_axi_slave.sv",
    "build/eco/axi_valid/rtl/modinv_batch_unit.sv",
    "build/eco/axi_valid/rtl/modinv_booth_encoder.sv",
    "build/eco/axi_valid/rtl/modinv_booth_rows.sv",
    "build/eco/axi_valid/rtl/modinv_clock_gate.sv",
    "build/eco/axi_valid/rtl/modinv_core_reset.sv",
    "build/eco/axi_valid/rtl/modinv_csa_tree.sv",
    "build/eco/axi_valid/rtl/modinv_engine.sv",
    "build/eco/axi_valid/rtl/modinv_fabric_reset.sv",
    "build/eco/axi_valid/rtl/modinv_job_queue.sv",
    "build/eco/axi_valid/rtl/modinv_mau.sv",
    "build/eco/axi_valid/rtl/modinv_mau_lane.sv",
    "build/eco/axi_valid/rtl/modinv_regs.sv",
    "build/eco/axi_valid/rtl/modinv_reset_entry.sv",
    "build/eco/axi_valid/rtl/modinv_result_queue.sv",
    "build/eco/axi_valid/rtl/modinv_result_stage.sv",
    "build/eco/axi_valid/rtl/modinv_ring_stop.sv",
    "build/eco/axi_valid/rtl/modinv_sequencer.sv",
    "build/eco/axi_valid/rtl/modinv_sram_128x64.sv",
    "build/eco/axi_valid/rtl/modinv_sram_64x64.sv"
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
      "build/eco/axi_valid/tb/modinv_tb_pkg.sv",
      "build/eco/axi_valid/tb/modinv_tb_axi_master.sv",
      "build/eco/axi_valid/tb/modinv_tb_ring_sink.sv",
      "build/eco/axi_valid/tb/modinv_tb_ring_source.sv",
      "build/eco/axi_valid/tb/modinv_tb.sv"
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
