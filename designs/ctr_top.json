{
  "top": "ctr_top",
  "files": [
    "rtl/ctr_pkg.sv",
    "rtl/ctr_clock_mux.sv",
    "rtl/ctr_reset_sync.sv",
    "rtl/ctr_bist.sv",
    "rtl/ctr_posted_fifo.sv",
    "rtl/ctr_sram_1p_64x21.sv",
    "rtl/ctr_relocate.sv",
    "rtl/ctr_sram_2p_128x64.sv",
    "rtl/ctr_spill_queue.sv",
    "rtl/ctr_counter_lane.sv",
    "rtl/ctr_sram_2p_64x64.sv",
    "rtl/ctr_meter_lane.sv",
    "rtl/ctr_ring_node.sv",
    "rtl/ctr_part_registers.sv",
    "rtl/ctr_part.sv",
    "rtl/ctr_spill_buffer.sv",
    "rtl/ctr_round_robin.sv",
    "rtl/ctr_spill_first.sv",
    "rtl/ctr_spill_column.sv",
    "rtl/ctr_spill_link.sv",
    "rtl/ctr_spill_final.sv",
    "rtl/ctr_sync.sv",
    "rtl/ctr_bist_scheduler.sv",
    "rtl/ctr_apb_pclk_half.sv",
    "rtl/ctr_ring_head.sv",
    "rtl/ctr_apb_core_half.sv",
    "rtl/ctr_apb_bridge.sv",
    "rtl/ctr_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ctr_tb",
    "files": [
      "model/*.sv",
      "tb/*.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hazards +seed=2",
      "+test=relocation +seed=3",
      "+test=spill +seed=4",
      "+test=ecc +seed=5",
      "+test=resets +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=apb_reset +seed=7",
      "+test=bist +seed=8",
      "+test=bist +seed=9 +stuck_macro=[2] +stuck_low_macro=g_macro[3] +stuck_bit=5",
      "+test=profile +seed=10"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ctr_model_pkg.sv",
  "macros": [
    "ctr_part",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/ctr_top.tcl",
    "sdc": [
      "constraints/ctr_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
