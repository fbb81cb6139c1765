{
  "top": "jde4",
  "files": [
    "rtl/jde_sync.v",
    "rtl/jde_clock_gate.v",
    "rtl/jde_bank_ram.v",
    "rtl/jde_detect.v",
    "rtl/jde_interp.v",
    "rtl/jde_timing.v",
    "rtl/jde_tie.v",
    "rtl/jde_stream.v",
    "rtl/jde_pattern_bank.v",
    "rtl/jde_hist_bank.v",
    "rtl/jde_qscale_rom.v",
    "rtl/jde_fit.v",
    "rtl/jde_regs.v",
    "rtl/jde_ring.v",
    "rtl/jde4.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_smp",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_smp_n",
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
    "top": "jde_tb",
    "files": [
      "model/jde_model_pkg.sv",
      "tb/jde_tb_pkg.sv",
      "tb/jde_tb.sv"
    ],
    "inc": [
      "model"
    ],
    "defines": {
      "JDE_FOUR_LANES": 1
    },
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=nrz16",
      "+test=pam4",
      "+test=gaps",
      "+test=noise",
      "+test=banks",
      "+test=fit",
      "+test=stream",
      "+test=ring",
      "+test=rounding",
      "+test=resets",
      "+test=power"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/jde_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/jde_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
