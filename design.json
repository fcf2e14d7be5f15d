{
  "top": "arbutus_rsu",
  "files": [
    "rtl/rsu_pkg.sv",
    "rtl/rsu_fp_pkg.sv",
    "rtl/rsu_lane_pkg.sv",
    "rtl/rsu_fp_add.sv",
    "rtl/rsu_fp_mul.sv",
    "rtl/rsu_fp_sqrt.sv",
    "rtl/rsu_fp_div.sv",
    "rtl/rsu_icg.sv",
    "rtl/rsu_sync.sv",
    "rtl/rsu_reset_sync.sv",
    "rtl/rsu_sram.sv",
    "rtl/rsu_lane_select.sv",
    "rtl/rsu_lane_decide.sv",
    "rtl/rsu_lane.sv",
    "rtl/rsu_slice_ray_regs.sv",
    "rtl/rsu_slice_rec_queue.sv",
    "rtl/rsu_slice_banks.sv",
    "rtl/rsu_slice_tok_queue.sv",
    "rtl/rsu_slice.sv",
    "rtl/rsu_top_reset.sv",
    "rtl/rsu_top_counter.sv",
    "rtl/rsu_top_regs.sv",
    "rtl/rsu_top_status.sv",
    "rtl/rsu_top_intake.sv",
    "rtl/rsu_top_dispatch.sv",
    "rtl/rsu_top_fill.sv",
    "rtl/rsu_top_tokens.sv",
    "rtl/rsu_top_retire.sv",
    "rtl/rsu_top_list.sv",
    "rtl/rsu_top_output.sv",
    "rtl/arbutus_rsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.98,
      "target_ns": 0.98
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "arbutus_rsu_tb",
    "files": [
      "tb/arbutus_rsu_port_rules.sv",
      "tb/arbutus_rsu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=round_robin",
      "+test=swept",
      "+test=all_hit",
      "+test=same_list",
      "+test=fill",
      "+test=tags",
      "+test=special",
      "+test=errors",
      "+test=registers",
      "+test=resets",
      "+test=reset_length"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/rsu_model.py",
  "macros": [
    "fakeram_256x128",
    "rsu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/arbutus_rsu/config.mk",
    "sdc": [
      "flow/arbutus_rsu/arbutus_rsu.sdc"
    ]
  },
  "goal": {
    "figure": "lane_utilization",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}