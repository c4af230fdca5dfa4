{
  "top": "beam_quad",
  "files": [
    "rtl/beam_quad.v",
    "rtl/clock_gate.v",
    "rtl/event_output.v",
    "rtl/magnitude_unit.v",
    "rtl/noise_floor.v",
    "rtl/preamble_correlator.v",
    "rtl/quad_config.v",
    "rtl/quad_input_stage.v",
    "rtl/reply_slicer.v",
    "rtl/reply_slot.v",
    "rtl/reset_sync.v",
    "rtl/ring_bank_stage.v",
    "rtl/slot_array.v",
    "rtl/sram_256x64.v",
    "rtl/sram_512x64.v",
    "rtl/tap_store.v",
    "rtl/under_rule.v",
    "rtl/vector_sequencer.v",
    "rtl/window_port.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "biya_adsb_tb",
    "files": [
      "rtl/address_table.v",
      "rtl/ahb_slave.v",
      "rtl/biya_adsb.v",
      "rtl/chip_combiner.v",
      "rtl/clock_mux.v",
      "rtl/complex_multiplier.v",
      "rtl/config_fanout.v",
      "rtl/event_counter.v",
      "rtl/event_merge.v",
      "rtl/hub.v",
      "rtl/message_queue.v",
      "rtl/parity_check.v",
      "rtl/parity_repair.v",
      "rtl/pass_sequencer.v",
      "rtl/real_multiplier.v",
      "rtl/register_block.v",
      "rtl/reply_bits.v",
      "rtl/reply_table.v",
      "rtl/sample_pipeline.v",
      "rtl/scheduler.v",
      "rtl/signature_estimate.v",
      "rtl/sync_bit.v",
      "rtl/window_lane.v",
      "tb/biya_adsb_tb.v"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_quad0",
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
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/beam_quad/config.mk",
    "sdc": [
      "constraints/beam_quad_func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
