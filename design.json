{
  "top": "shrx",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_control.sv",
    "rtl/ring_ram.sv",
    "rtl/write_sequencer.sv",
    "rtl/ring_buffer.sv",
    "rtl/data_read_control.sv",
    "rtl/tone_read_control.sv",
    "rtl/input_stage.sv",
    "rtl/config_ring.sv",
    "rtl/config_copy.sv",
    "rtl/booth_rows.sv",
    "rtl/carry_save_tree.sv",
    "rtl/tone_condition.sv",
    "rtl/lo_loop.sv",
    "rtl/mixer.sv",
    "rtl/paired_product_rows.sv",
    "rtl/mimo_lane.sv",
    "rtl/mimo_filter.sv",
    "rtl/mimo_update.sv",
    "rtl/shrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "dsp_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "tone_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "tone_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "shrx_tb",
    "files": ["tb/shrx_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=port_down,collapse_reload,same_payload",
      "+test=reset_each",
      "+test=reset_together",
      "+test=ring_update,phase_boundaries,start_words_change",
      "+test=span_positive",
      "+test=span_negative",
      "+test=tone_split",
      "+test=mimo_start,mimo_wrong_lock_start,level_low,level_high",
      "+test=saturation,agc_zero_gain,coefficient_limit,agc_target_max",
      "+test=valid_gaps",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shrx_model.py",
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["flow/constraints/func.sdc"]},
  "goal": {"figure": "bench_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
