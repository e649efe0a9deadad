{
  "top": "acq_group",
  "files": [
    "rtl/common/reset_sync.v",
    "rtl/common/clock_gate.v",
    "rtl/common/sram_64x64.v",
    "rtl/common/sram_256x64.v",
    "rtl/common/sram_256x16.v",
    "rtl/group/group_config.v",
    "rtl/group/group_correlator.v",
    "rtl/group/group_demod.v",
    "rtl/group/group_history.v",
    "rtl/group/group_lane.v",
    "rtl/group/group_list.v",
    "rtl/group/group_qualifier.v",
    "rtl/group/group_replay.v",
    "rtl/group/group_report.v",
    "rtl/group/group_window.v",
    "rtl/group/acq_group.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "acq_group_tb",
    "files": [
      "tb/replay_rules.sv",
      "tb/acq_group_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/group"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=reports",
      "+test=replay",
      "+test=restart",
      "+test=list",
      "+test=lanes",
      "+test=reset"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_group/config.mk",
    "sdc": [
      "constraints/acq_group/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
