{
  "top": "tpg_top",
  "files": [
    "build/eco/src/rtl/common/tpg_clock_gate.v",
    "build/eco/src/rtl/common/tpg_lockup_latch.v",
    "build/eco/src/rtl/common/tpg_reset_sync.v",
    "build/eco/src/rtl/common/tpg_sram_64x64.v",
    "build/eco/src/rtl/common/tpg_sync2.v",
    "build/eco/src/rtl/slice/tpg_carry_save.v",
    "build/eco/src/rtl/slice/tpg_cell_encode.v",
    "build/eco/src/rtl/slice/tpg_cell_fold.v",
    "build/eco/src/rtl/slice/tpg_energy_encode.v",
    "build/eco/src/rtl/slice/tpg_group_sum.v",
    "build/eco/src/rtl/slice/tpg_linearize.v",
    "build/eco/src/rtl/slice/tpg_prefix_add.v",
    "build/eco/src/rtl/slice/tpg_slice.v",
    "build/eco/src/rtl/slice/tpg_slice_buffer.v",
    "build/eco/src/rtl/slice/tpg_slice_config.v",
    "build/eco/src/rtl/slice/tpg_slice_detail.v",
    "build/eco/src/rtl/slice/tpg_slice_energy.v",
    "build/eco/src/rtl/slice/tpg_slice_fold_unit.v",
    "build/eco/src/rtl/slice/tpg_slice_input.v",
    "build/eco/src/rtl/slice/tpg_slice_ring.v",
    "build/eco/src/rtl/top/tpg_code_input.v",
    "build/eco/src/rtl/top/tpg_config_control.v",
    "build/eco/src/rtl/top/tpg_detail_request.v",
    "build/eco/src/rtl/top/tpg_packer.v",
    "build/eco/src/rtl/top/tpg_rank_counter.v",
    "build/eco/src/rtl/top/tpg_ring_segment.v",
    "build/eco/src/rtl/top/tpg_sorter.v",
    "build/eco/src/rtl/top/tpg_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.485,
      "target_ns": 7.485
    },
    {
      "port": "clk_ring",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpg_top_tb",
    "files": [
      "build/eco/src/model/tpg_model.sv",
      "build/eco/src/tb/tpg_sram_fault.sv",
      "build/eco/src/tb/tpg_top_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=frame_fields",
      "+test=ring_reset",
      "+test=config_phase",
      "+test=alignment",
      "+test=bank_wait",
      "+test=ties_zero +seed=2",
      "+test=resets",
      "+test=ring_access",
      "+test=detail",
      "+test=parity",
      "+test=r6_void"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/tpg_model.sv",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "tpg_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/tpg_top.sdc"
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
