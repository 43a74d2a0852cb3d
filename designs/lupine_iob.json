{
  "top": "lupine_iob",
  "files": [
    "rtl/macros/fakeregfile_128x64.v",
    "rtl/macros/fakeram7_128x64.v",
    "rtl/common/sram_2p_128x64.v",
    "rtl/common/sram_1p_128x64.v",
    "rtl/common/clock_gate.v",
    "rtl/bank/bank_first_one.v",
    "rtl/bank/bank_free_list.v",
    "rtl/bank/bank_slot.v",
    "rtl/bank/bank_slot_table.v",
    "rtl/bank/bank_tail_table.v",
    "rtl/bank/bank_mesh_input.v",
    "rtl/bank/bank_payload_store.v",
    "rtl/bank/bank_address_store.v",
    "rtl/bank/bank_issue_scheduler.v",
    "rtl/bank/bank_issue_output.v",
    "rtl/bank/bank_status_queue.v",
    "rtl/bank/slot_bank.v",
    "rtl/macros/fakeram_256x64.v",
    "rtl/common/sram_1p_256x64.v",
    "rtl/engine/engine_gated_reg.v",
    "rtl/engine/engine_ingress.v",
    "rtl/engine/engine_arbiter.v",
    "rtl/engine/engine_context_store.v",
    "rtl/engine/engine_queue_state.v",
    "rtl/engine/engine_doorbell_search.v",
    "rtl/engine/engine_doorbell.v",
    "rtl/engine/engine_transmit.v",
    "rtl/engine/engine_tag_table.v",
    "rtl/engine/engine_completion_router.v",
    "rtl/engine/issue_engine.v",
    "rtl/common/sync_2ff.v",
    "rtl/common/reset_sync.v",
    "rtl/top/skid_buffer.v",
    "rtl/top/mesh_adapter.v",
    "rtl/top/station.v",
    "rtl/top/event_counter.v",
    "rtl/top/reg_front.v",
    "rtl/top/reg_bridge.v",
    "rtl/top/csr.v",
    "rtl/top/lupine_iob.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
    }
  ],
  "bench": {
    "top": "lupine_tb",
    "files": [
      "model/ref/lupine_ref_pkg.sv",
      "tb/lupine_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=order",
      "+test=clk_reset",
      "+test=reg_reset",
      "+test=limits",
      "+test=registers",
      "+test=doorbell",
      "+test=mixed",
      "+test=queues",
      "+test=slots",
      "+test=urgent"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ref/lupine_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x64",
    "slot_bank",
    "issue_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lupine_iob/setup.tcl",
    "sdc": [
      "constraints/lupine_iob.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
