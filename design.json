{
  "top": "olkhon_pre",
  "files": [
    "rtl/olkhon_pkg.sv",
    "rtl/olkhon_sync2.sv",
    "rtl/olkhon_reset_sync.sv",
    "rtl/olkhon_clock_gate.sv",
    "rtl/olkhon_channel_ram.sv",
    "rtl/olkhon_weight_ram.sv",
    "rtl/olkhon_gram_ram.sv",
    "rtl/olkhon_power_regfile.sv",
    "rtl/olkhon_booth_recode.sv",
    "rtl/olkhon_multiply_add.sv",
    "rtl/olkhon_ingest.sv",
    "rtl/olkhon_factor_mac.sv",
    "rtl/olkhon_factor_recip.sv",
    "rtl/olkhon_factor.sv",
    "rtl/olkhon_lane.sv",
    "rtl/olkhon_solve.sv",
    "rtl/olkhon_power.sv",
    "rtl/olkhon_rail.sv",
    "rtl/olkhon_balance.sv",
    "rtl/olkhon_egress.sv",
    "rtl/olkhon_ctrl.sv",
    "rtl/olkhon_regs.sv",
    "rtl/olkhon_apb_bridge.sv",
    "rtl/olkhon_pre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "olkhon_pre_tb",
    "files": [
      "tb/olkhon_tb_cases.sv",
      "tb/olkhon_tb_apb.sv",
      "tb/olkhon_tb_ingest.sv",
      "tb/olkhon_tb_egress.sv",
      "tb/olkhon_tb_reset_watch.sv",
      "tb/olkhon_tb_zf_check.sv",
      "tb/olkhon_pre_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=conj",
      "+test=limits",
      "+test=frames",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=flags"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/olkhon_model.py",
  "macros": [
    {
      "name": "fakeram7_256x256",
      "model": "rtl/models/fakeram7_256x256.sv"
    },
    {
      "name": "fakeram_256x128",
      "model": "rtl/models/fakeram_256x128.sv"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "rtl/models/fakeregfile_64x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "flow/constraints/olkhon_pre.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
