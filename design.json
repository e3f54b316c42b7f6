{
  "top": "moguer_sce",
  "files": [
    "rtl/sce_pkg.sv",
    "rtl/sce_sync.sv",
    "rtl/sce_reset_sync.sv",
    "rtl/sce_clock_gate.sv",
    "rtl/sce_clock_mux.sv",
    "rtl/sce_cmd_handshake.sv",
    "rtl/sce_apb_regs.sv",
    "rtl/sce_sram_256x128.sv",
    "rtl/sce_sram_256x32.sv",
    "rtl/sce_sram_64x256.sv",
    "rtl/sce_load_unit.sv",
    "rtl/sce_entry_store.sv",
    "rtl/sce_index_translator.sv",
    "rtl/sce_weight_gen.sv",
    "rtl/sce_field_mul.sv",
    "rtl/sce_mul_array.sv",
    "rtl/sce_round_accum.sv",
    "rtl/sce_fold_unit.sv",
    "rtl/sce_fold_buffer.sv",
    "rtl/sce_sequencer.sv",
    "rtl/sce_transcript.sv",
    "rtl/moguer_sce.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "moguer_sce_tb",
    "files": [
      "tb/moguer_sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shapes",
      "+test=short",
      "+test=random +seed=3",
      "+test=values",
      "+test=stalls",
      "+test=loadlock",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=resets",
      "+test=status",
      "+test=challenge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sce_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "slice_cycles_at_four_multipliers",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
