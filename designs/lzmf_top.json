{
  "top": "lzmf_top",
  "files": [
    "rtl/lzmf_pkg.sv",
    "rtl/lzmf_sync.sv",
    "rtl/lzmf_reset_sync.sv",
    "rtl/lzmf_clock_gate.sv",
    "rtl/lzmf_test_clock_mux.sv",
    "rtl/lzmf_sram_2p_512x32.sv",
    "rtl/lzmf_sram_2p_512x16.sv",
    "rtl/lzmf_sram_1p_512x64.sv",
    "rtl/lzmf_mbist.sv",
    "rtl/lzmf_history_parity.sv",
    "rtl/lzmf_lookahead.sv",
    "rtl/lzmf_hash_insert.sv",
    "rtl/lzmf_chain_walk.sv",
    "rtl/lzmf_match_select.sv",
    "rtl/lzmf_compare.sv",
    "rtl/lzmf_token_out.sv",
    "rtl/lzmf_engine.sv",
    "rtl/lzmf_block_buffer.sv",
    "rtl/lzmf_feeder.sv",
    "rtl/lzmf_mbist_ctrl.sv",
    "rtl/lzmf_regs.sv",
    "rtl/lzmf_replay.sv",
    "rtl/lzmf_revision.sv",
    "rtl/lzmf_stagger.sv",
    "rtl/lzmf_tap.sv",
    "rtl/lzmf_token_compare.sv",
    "rtl/lzmf_top.sv"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lzmf_tb",
    "files": [
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
      "tb/models/sg13g2_tie.v",
      "tb/lzmf_tb_model.sv",
      "tb/lzmf_tb.sv"
    ],
    "inc": [
      "tb/models"
    ],
    "data": [
      "tests/cases/*.hex",
      "tests/cases/cases.txt",
      "tb/mbist_faults.txt"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random_backpressure",
      "+test=inject_token",
      "+test=inject_parity",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_tap",
      "+test=reset_all",
      "+test=registers",
      "+test=mbist",
      "+test=mbist_fault +faults=tb/mbist_faults.txt",
      "+test=directed"
    ]
  },
  "flow": {
    "config": "flow/lzmf_top/config.mk",
    "sdc": [
      "constraints/lzmf_top.sdc"
    ]
  },
  "inc": [],
  "spec": "doc/specification.rst",
  "model": "model/lzmf_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "lzmf_engine"
  ],
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_cycles_per_byte",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
