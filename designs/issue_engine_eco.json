{
  "top": "issue_engine",
  "files": [
    "rtl/macros/fakeram_256x64.v",
    "build/eco/src/rtl/common/sram_1p_256x64.v",
    "build/eco/src/rtl/common/clock_gate.v",
    "build/eco/src/rtl/engine/engine_gated_reg.v",
    "build/eco/src/rtl/engine/engine_ingress.v",
    "build/eco/src/rtl/engine/engine_arbiter.v",
    "build/eco/src/rtl/engine/engine_context_store.v",
    "build/eco/src/rtl/engine/engine_queue_state.v",
    "build/eco/src/rtl/engine/engine_doorbell_search.v",
    "build/eco/src/rtl/engine/engine_doorbell.v",
    "build/eco/src/rtl/engine/engine_transmit.v",
    "build/eco/src/rtl/engine/engine_tag_table.v",
    "build/eco/src/rtl/engine/engine_completion_router.v",
    "build/eco/src/rtl/engine/issue_engine.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lupine_tb",
    "files": [
      "rtl/macros/fakeregfile_128x64.v",
      "rtl/macros/fakeram7_128x64.v",
      "build/eco/src/rtl/common/sram_2p_128x64.v",
      "build/eco/src/rtl/common/sram_1p_128x64.v",
      "build/eco/src/rtl/bank/bank_first_one.v",
      "build/eco/src/rtl/bank/bank_free_list.v",
      "build/eco/src/rtl/bank/bank_slot.v",
      "build/eco/src/rtl/bank/bank_slot_table.v",
      "build/eco/src/rtl/bank/bank_tail_table.v",
      "build/eco/src/rtl/bank/bank_mesh_input.v",
      "build/eco/src/rtl/bank/bank_payload_store.v",
      "build/eco/src/rtl/bank/bank_address_store.v",
      "build/eco/src/rtl/bank/bank_issue_scheduler.v",
      "build/eco/src/rtl/bank/bank_issue_output.v",
      "build/eco/src/rtl/bank/bank_status_queue.v",
      "build/eco/src/rtl/bank/slot_bank.v",
      "build/eco/src/rtl/common/sync_2ff.v",
      "build/eco/src/rtl/common/reset_sync.v",
      "build/eco/src/rtl/top/skid_buffer.v",
      "build/eco/src/rtl/top/mesh_adapter.v",
      "build/eco/src/rtl/top/station.v",
      "build/eco/src/rtl/top/event_counter.v",
      "build/eco/src/rtl/top/reg_front.v",
      "build/eco/src/rtl/top/reg_bridge.v",
      "build/eco/src/rtl/top/csr.v",
      "build/eco/src/rtl/top/lupine_iob.v",
      "build/eco/src/model/ref/lupine_ref_pkg.sv",
      "build/eco/src/tb/lupine_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_engine",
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
  "model": "build/eco/src/model/ref/lupine_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/issue_engine/setup.tcl",
    "sdc": [
      "constraints/issue_engine.func.sdc"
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
