{
  "top": "moire_lookup",
  "files": [
    "build/b0/rtl/moire_pkg.sv",
    "build/b0/rtl/moire_icg.sv",
    "build/b0/rtl/moire_sync.sv",
    "build/b0/rtl/moire_sram_256x34.sv",
    "build/b0/rtl/moire_rf_64x64.sv",
    "build/b0/rtl/moire_rf_32x46.sv",
    "build/b0/rtl/moire_lookup_buffer.sv",
    "build/b0/rtl/moire_lookup_generation.sv",
    "build/b0/rtl/moire_lookup_hold.sv",
    "build/b0/rtl/moire_lookup_match.sv",
    "build/b0/rtl/moire_lookup_miss.sv",
    "build/b0/rtl/moire_lookup_order.sv",
    "build/b0/rtl/moire_lookup_replay.sv",
    "build/b0/rtl/moire_lookup_ring.sv",
    "build/b0/rtl/moire_lookup_status.sv",
    "build/b0/rtl/moire_lookup_tie.sv",
    "build/b0/rtl/moire_lookup_xlat.sv",
    "build/b0/rtl/moire_lookup.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "moire_tb",
    "files": [
      "build/b0/rtl/moire_bank.sv",
      "build/b0/rtl/moire_bank_lanes.sv",
      "build/b0/rtl/moire_bank_slots.sv",
      "build/b0/rtl/moire_bank_wt_fifo.sv",
      "build/b0/rtl/moire_l1d.sv",
      "build/b0/rtl/moire_reset_sync.sv",
      "build/b0/rtl/moire_sram_256x128.sv",
      "build/b0/rtl/moire_top_fill.sv",
      "build/b0/rtl/moire_top_lane_or.sv",
      "build/b0/rtl/moire_top_lsu_stage.sv",
      "build/b0/rtl/moire_copy_flop.sv",
      "build/b0/rtl/moire_top_noc_request.sv",
      "build/b0/rtl/moire_top_registers.sv",
      "build/b0/rtl/moire_top_response.sv",
      "build/b0/rtl/moire_top_ring_head.sv",
      "build/b0/rtl/moire_top_ring_out.sv",
      "tb/moire_ref_pkg.sv",
      "tb/moire_tb_pkg.sv",
      "tb/moire_tb_clocks.sv",
      "tb/moire_tb_lsu.sv",
      "tb/moire_tb_checker.sv",
      "tb/moire_tb_noc.sv",
      "tb/moire_tb_l2tlb.sv",
      "tb/moire_tb_ring.sv",
      "tb/moire_tb.sv"
    ],
    "inc": [],
    "defines": [
      "MOIRE_B0"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 20,
    "instance": "dut.u_lookup",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=wake_burst",
      "+test=gather",
      "+test=faults,translation",
      "+test=core_reset",
      "+test=store_order",
      "+test=victim,partial",
      "+test=wt_stall",
      "+test=ring",
      "+test=reset_overlap",
      "+test=port_slots"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/moire_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x34",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/moire_lookup/config.mk",
    "sdc": [
      "constraints/moire_lookup.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lines_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
