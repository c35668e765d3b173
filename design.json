{
  "top": "rudbeckia_eq",
  "files": [
    "rtl/eq_reset_sync.sv",
    "rtl/eq_clock_gate.sv",
    "rtl/eq_sram_2p.sv",
    "rtl/eq_input_fifo.sv",
    "rtl/eq_lane.sv",
    "rtl/eq_feedback.sv",
    "rtl/eq_error_gen.sv",
    "rtl/eq_modulus.sv",
    "rtl/eq_mode_ctrl.sv",
    "rtl/eq_events.sv",
    "rtl/eq_window.sv",
    "rtl/eq_reg_bank.sv",
    "rtl/rudbeckia_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.0, "target_ns": 7.0},
    {"port": "clk_reg", "period_ns": 14.0, "target_ns": 14.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rudbeckia_eq_tb",
    "files": ["tb/rudbeckia_eq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=acquire_low",
      "+test=acquire_high",
      "+test=lock_dip",
      "+test=loss_restore",
      "+test=loss_blind",
      "+test=rde_fade",
      "+test=jitter",
      "+test=registers",
      "+test=resets",
      "+test=reset_crossing",
      "+test=forced"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_clocks_per_symbol", "claimed": 6.0},
  "lineage": {"kind": "own", "documents": []}
}
