{
  "top": "biya_adsb",
  "files": [
    "rtl/address_table.v",
    "rtl/ahb_slave.v",
    "rtl/beam_quad.v",
    "rtl/biya_adsb.v",
    "rtl/chip_combiner.v",
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/complex_multiplier.v",
    "rtl/config_fanout.v",
    "rtl/event_counter.v",
    "rtl/event_merge.v",
    "rtl/event_output.v",
    "rtl/hub.v",
    "rtl/magnitude_unit.v",
    "rtl/message_queue.v",
    "rtl/noise_floor.v",
    "rtl/parity_check.v",
    "rtl/parity_repair.v",
    "rtl/pass_sequencer.v",
    "rtl/preamble_correlator.v",
    "rtl/quad_config.v",
    "rtl/quad_input_stage.v",
    "rtl/real_multiplier.v",
    "rtl/register_block.v",
    "rtl/reply_bits.v",
    "rtl/reply_slicer.v",
    "rtl/reply_slot.v",
    "rtl/reply_table.v",
    "rtl/reset_sync.v",
    "rtl/ring_bank_stage.v",
    "rtl/sample_pipeline.v",
    "rtl/scheduler.v",
    "rtl/signature_estimate.v",
    "rtl/slot_array.v",
    "rtl/sram_256x64.v",
    "rtl/sram_512x64.v",
    "rtl/sync_bit.v",
    "rtl/tap_store.v",
    "rtl/under_rule.v",
    "rtl/vector_sequencer.v",
    "rtl/window_lane.v",
    "rtl/window_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "tclk_top",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tclk_q0",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tclk_q1",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tclk_q2",
      "period_ns": 40.0,
      "target_ns": 40.0
    },
    {
      "port": "tclk_q3",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "biya_adsb_tb",
    "files": [
      "tb/biya_adsb_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=shift",
      "+test=collide",
      "+test=under",
      "+test=lead",
      "+test=multibeam",
      "+test=offsets",
      "+test=stream",
      "+test=queue",
      "+test=ahb",
      "+test=resets",
      "+test=errors"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/biya_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "beam_quad"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/biya_adsb/config.mk",
    "sdc": [
      "constraints/biya_adsb_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
