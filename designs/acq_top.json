{
  "top": "acq_top",
  "files": [
    "rtl/common/reset_sync.v",
    "rtl/common/sync_2ff.v",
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
    "rtl/group/acq_group.v",
    "rtl/top/chan_butterfly.v",
    "rtl/top/chan_dispatch.v",
    "rtl/top/chan_fft.v",
    "rtl/top/chan_fft_stage.v",
    "rtl/top/chan_filter.v",
    "rtl/top/chan_halve.v",
    "rtl/top/chan_input.v",
    "rtl/top/chan_multiplier.v",
    "rtl/top/chan_twiddle.v",
    "rtl/top/acq_chan.v",
    "rtl/top/acq_adc_fifo.v",
    "rtl/top/acq_ahb.v",
    "rtl/top/acq_regs.v",
    "rtl/top/acq_merge.v",
    "rtl/top/acq_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 7.2727,
      "target_ns": 7.2727
    },
    {
      "port": "adc_clk",
      "period_ns": 15.625,
      "target_ns": 15.625
    },
    {
      "port": "ahb_clk",
      "period_ns": 10.0,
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
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "ahb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acq_top_tb",
    "files": [
      "tb/acq_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=overflow",
      "+test=lanes",
      "+test=ring",
      "+test=replay_off",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_ahb",
      "+test=ahb",
      "+test=cross_ahb",
      "+test=cross_adc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acq_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "acq_group"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/acq_top/config.mk",
    "sdc": [
      "constraints/acq_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_adc_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
