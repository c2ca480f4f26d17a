{
  "top": "kauri_qm",
  "files": [
    "rtl/kauri_qm_pkg.sv",
    "rtl/kauri_qm.sv",
    "rtl/kauri_qm_arbiter.sv",
    "rtl/kauri_qm_channel_out.sv",
    "rtl/kauri_qm_channel_scheduler.sv",
    "rtl/kauri_qm_clock_gate.sv",
    "rtl/kauri_qm_cmd_port.sv",
    "rtl/kauri_qm_congestion.sv",
    "rtl/kauri_qm_east_buffer.sv",
    "rtl/kauri_qm_lfsr.sv",
    "rtl/kauri_qm_link_store.sv",
    "rtl/kauri_qm_qd_pipeline.sv",
    "rtl/kauri_qm_qd_table.sv",
    "rtl/kauri_qm_regfile_128x64.sv",
    "rtl/kauri_qm_reset_retime.sv",
    "rtl/kauri_qm_response_out.sv",
    "rtl/kauri_qm_scheduler.sv",
    "rtl/kauri_qm_slot_pool.sv",
    "rtl/kauri_qm_sram_256x128.sv",
    "rtl/kauri_qm_sram_256x64.sv",
    "rtl/kauri_qm_sram_32x46.sv",
    "rtl/kauri_qm_store.sv",
    "rtl/kauri_qm_store_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "kauri_qm_tb",
    "files": [
      "model/kauri_qm_model.sv",
      "tb/kauri_qm_stimulus.sv",
      "tb/kauri_qm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 5,
    "plusargs": [
      "+test=basic",
      "+test=back_to_back,double_append",
      "+test=scheduling,held_queue_wait",
      "+test=congestion",
      "+test=slots,store_room,store_refill,store_free_list",
      "+test=configuration,group_change",
      "+test=hold",
      "+test=reset,short_reset",
      "+test=latency",
      "+test=workload +seed=1",
      "+test=bank_stride,store_bursts",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kauri_qm_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kauri_qm_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mix_commands_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Multi-queue management papers, item 1 (free buffer preallocation and free list bypassing)"
    ]
  }
}
