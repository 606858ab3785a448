{
  "top": "erc_top",
  "files": [
    "rtl/erc_pkg.sv",
    "rtl/erc_clock_gate.sv",
    "rtl/erc_reset_sync.sv",
    "rtl/erc_sram_256x128.sv",
    "rtl/erc_regfile_128x64.sv",
    "rtl/erc_align_lane.sv",
    "rtl/erc_align.sv",
    "rtl/erc_accumulator.sv",
    "rtl/erc_leading_one.sv",
    "rtl/erc_bf16_lane.sv",
    "rtl/erc_normalizer.sv",
    "rtl/erc_exponent_store.sv",
    "rtl/erc_mantissa_store.sv",
    "rtl/erc_fill_staging.sv",
    "rtl/erc_result_register.sv",
    "rtl/erc_access_register.sv",
    "rtl/erc_column.sv",
    "rtl/erc_control_regs.sv",
    "rtl/erc_fill_master.sv",
    "rtl/erc_tag_array.sv",
    "rtl/erc_miss_table.sv",
    "rtl/erc_pseudo_lru.sv",
    "rtl/erc_replay_queue.sv",
    "rtl/erc_lookup_control.sv",
    "rtl/erc_drain_sequencer.sv",
    "rtl/erc_result_stream.sv",
    "rtl/erc_bag_control.sv",
    "rtl/erc_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "lite_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "erc_tb",
    "files": [
      "tb/erc_tb_pkg.sv",
      "tb/erc_axi_memory.sv",
      "tb/erc_stream_sink.sv",
      "tb/erc_lite_master.sv",
      "tb/erc_lookup_driver.sv",
      "tb/erc_scoreboard.sv",
      "tb/erc_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=misses",
      "+test=errors",
      "+test=backpressure",
      "+test=short_bags",
      "+test=anchors",
      "+test=registers",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=format",
      "+test=collisions",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/erc_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "erc_column"],
  "platform": "asap7",
  "flow": {"config": "flow/erc_top/setup.tcl", "sdc": ["constraints/erc_top/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
