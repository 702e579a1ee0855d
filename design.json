{
  "top": "tarazona_usba",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_ep_bank.sv",
    "rtl/sram_capture.sv",
    "rtl/fe_fifo.sv",
    "rtl/line_decoder.sv",
    "rtl/packet_assembler.sv",
    "rtl/transaction_tracker.sv",
    "rtl/trigger_match.sv",
    "rtl/trigger_sequencer.sv",
    "rtl/capture_buffer.sv",
    "rtl/capture_merger.sv",
    "rtl/timestamp_counter.sv",
    "rtl/reg_bridge.sv",
    "rtl/reg_block.sv",
    "rtl/pass_through.sv",
    "rtl/tarazona_usba.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.0, "target_ns": 8.0},
    {"port": "fe_clk", "period_ns": 16.667, "target_ns": 16.667},
    {"port": "reg_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "fe_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tarazona_usba_tb",
    "files": ["tb/tarazona_usba_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 26,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=errors",
      "+test=transactions",
      "+test=split",
      "+test=trigger",
      "+test=overflow",
      "+test=enable",
      "+test=registers",
      "+test=resets",
      "+test=mixed",
      "+test=power_on",
      "+test=test_mode"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tarazona_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
