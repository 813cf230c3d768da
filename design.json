{
  "top": "eepp",
  "files": [
    "rtl/eepp_pkg.sv",
    "rtl/eepp.sv",
    "rtl/eepp_apb_slave.sv",
    "rtl/eepp_backend.sv",
    "rtl/eepp_clock_gate.sv",
    "rtl/eepp_core_regs.sv",
    "rtl/eepp_correction.sv",
    "rtl/eepp_correlator.sv",
    "rtl/eepp_correlator_bank.sv",
    "rtl/eepp_delay_buffer.sv",
    "rtl/eepp_feed.sv",
    "rtl/eepp_feed_repeat.sv",
    "rtl/eepp_lane_table.sv",
    "rtl/eepp_lms.sv",
    "rtl/eepp_lms_error.sv",
    "rtl/eepp_pattern_fetch.sv",
    "rtl/eepp_rank_choice.sv",
    "rtl/eepp_rank_merge.sv",
    "rtl/eepp_rank_top2.sv",
    "rtl/eepp_ranker.sv",
    "rtl/eepp_reconv.sv",
    "rtl/eepp_reset_sync.sv",
    "rtl/eepp_sync.sv",
    "rtl/eepp_syndrome.sv",
    "rtl/eepp_whiten.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "apb_clk",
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
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eepp_tb",
    "files": [
      "tb/eepp_apb_master.sv",
      "tb/eepp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=neighbours",
      "+test=select",
      "+test=framing",
      "+test=lms",
      "+test=events",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_access",
      "+test=config",
      "+test=enable"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/eepp_model.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/eepp_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
