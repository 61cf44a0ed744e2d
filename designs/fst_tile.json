{
  "top": "fst_tile",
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
    "rtl/fst_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.941, "target_ns": 0.941}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fst_tile_tb",
    "files": ["tb/fst_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=edges", "+test=workload", "+test=contexts", "+test=merge",
                 "+test=forward", "+test=stop", "+test=reset", "+test=limits"]
  },
  "spec": "doc/specification.rst",
  "model": "model/fst_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/fst_tile/block.mk", "sdc": ["constraints/fst_tile.sdc"]},
  "goal": {"figure": "bench_perm_cycles", "claimed": 190},
  "lineage": {"kind": "own", "documents": []}
}
