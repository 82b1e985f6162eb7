{
  "top": "tpg_top",
  "files": [
    "rtl/common/tpg_clock_gate.v",
    "rtl/common/tpg_lockup_latch.v",
    "rtl/common/tpg_reset_sync.v",
    "rtl/common/tpg_sram_64x64.v",
    "rtl/common/tpg_sync2.v",
    "rtl/slice/tpg_carry_save.v",
    "rtl/slice/tpg_cell_encode.v",
    "rtl/slice/tpg_cell_fold.v",
    "rtl/slice/tpg_energy_encode.v",
    "rtl/slice/tpg_group_sum.v",
    "rtl/slice/tpg_linearize.v",
    "rtl/slice/tpg_prefix_add.v",
    "rtl/slice/tpg_slice.v",
    "rtl/slice/tpg_slice_buffer.v",
    "rtl/slice/tpg_slice_config.v",
    "rtl/slice/tpg_slice_detail.v",
    "rtl/slice/tpg_slice_energy.v",
    "rtl/slice/tpg_slice_fold_unit.v",
    "rtl/slice/tpg_slice_input.v",
    "rtl/slice/tpg_slice_ring.v",
    "rtl/top/tpg_code_input.v",
    "rtl/top/tpg_config_control.v",
    "rtl/top/tpg_detail_request.v",
    "rtl/top/tpg_packer.v",
    "rtl/top/tpg_rank_counter.v",
    "rtl/top/tpg_ring_segment.v",
    "rtl/top/tpg_sorter.v",
    "rtl/top/tpg_top.v"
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
      "model/tpg_model.sv",
      "tb/tpg_top_tb.sv"
    ],
    "inc": [
      "tb"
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
      "+test=frac_wrap",
      "+test=fold_range",
      "+test=detail_carry"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tpg_model.sv",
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
