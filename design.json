{
  "top": "sdu_chip",
  "files": [
    "rtl/sdu_clock_gate.v",
    "rtl/sdu_clock_mux.v",
    "rtl/sdu_sync.v",
    "rtl/sdu_reset_sync.v",
    "rtl/sdu_sram_1p512x32.v",
    "rtl/sdu_sram_2p256x32.v",
    "rtl/sdu_sram_2p512x32.v",
    "rtl/sdu_asinh_table.v",
    "rtl/sdu_det_rx.v",
    "rtl/sdu_event_buffer.v",
    "rtl/sdu_lane.v",
    "rtl/sdu_unmix.v",
    "rtl/sdu_asinh.v",
    "rtl/sdu_param_store.v",
    "rtl/sdu_gate_engine.v",
    "rtl/sdu_gate_resolve.v",
    "rtl/sdu_sort_tx.v",
    "rtl/sdu_sort_path.v",
    "rtl/sdu_hist_bank.v",
    "rtl/sdu_spi.v",
    "rtl/sdu_regs.v",
    "rtl/sdu_bist.v",
    "rtl/sdu_core.v",
    "rtl/sdu_chip.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "det_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "spi_sclk", "period_ns": 80.0, "target_ns": 80.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "sdu_chip_tb",
    "files": ["tb/sdu_chip_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=parent",
      "+test=bist",
      "+test=hist",
      "+test=limits",
      "+test=reset_pin",
      "+test=reset_soft",
      "+test=reset_frame",
      "+test=sweep",
      "+test=testmode"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sdu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_event_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
