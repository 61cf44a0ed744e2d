{
  "top": "monal_fst",
  "files": [
    "rtl/fst_round_constants.sv",
    "rtl/fst_clock_gate.sv",
    "rtl/fst_csa_tree.sv",
    "rtl/fst_montgomery_reduce.sv",
    "rtl/fst_modsquare.sv",
    "rtl/fst_modmul.sv",
    "rtl/fst_sbox.sv",
    "rtl/fst_external_layer.sv",
    "rtl/fst_internal_layer.sv",
    "rtl/fst_round_constant_table.sv",
    "rtl/fst_context_state.sv",
    "rtl/fst_load_path.sv",
    "rtl/fst_nonce_test.sv",
    "rtl/fst_job_increment.sv",
    "rtl/fst_chain_port.sv",
    "rtl/fst_tile_control.sv",
    "rtl/fst_tile.sv",
    "rtl/fst_sync.sv",
    "rtl/fst_reset_control.sv",
    "rtl/fst_revision_bit.sv",
    "rtl/fst_register_port.sv",
    "rtl/fst_challenge_packer.sv",
    "rtl/fst_query_sampler.sv",
    "rtl/fst_sequencer.sv",
    "rtl/fst_row_end.sv",
    "rtl/fst_dispatch.sv",
    "rtl/monal_fst.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "monal_fst_tb",
    "files": [
      "tb/monal_fst_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=duplex",
      "+test=grind",
      "+test=grind_drain",
      "+test=queries",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_edge",
      "+test=reset_crossing",
      "+test=reset_cfg",
      "+test=reset_both",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fst_model.py",
  "macros": [
    "fst_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/monal_fst/block.mk",
    "sdc": [
      "constraints/monal_fst.sdc"
    ]
  },
  "goal": {
    "figure": "bench_nonce_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
