{
  "top": "fluke_qrd",
  "files": [
    "rtl/qrd_pkg.sv",
    "rtl/qrd_sync.sv",
    "rtl/qrd_reset_sync.sv",
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_async_fifo.sv",
    "rtl/qrd_sram.sv",
    "rtl/qrd_nco.sv",
    "rtl/qrd_capture.sv",
    "rtl/qrd_cordic.sv",
    "rtl/qrd_cmul.sv",
    "rtl/qrd_basis.sv",
    "rtl/qrd_rsqrt.sv",
    "rtl/qrd_boundary.sv",
    "rtl/qrd_rotate.sv",
    "rtl/qrd_schedule.sv",
    "rtl/qrd_sequencer.sv",
    "rtl/qrd_backsub.sv",
    "rtl/qrd_solver.sv",
    "rtl/qrd_coef_link.sv",
    "rtl/qrd_ahb.sv",
    "rtl/qrd_regs.sv",
    "rtl/fluke_qrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "smp_clk",
      "period_ns": 2.0345,
      "target_ns": 2.0345
    },
    {
      "port": "fab_clk",
      "period_ns": 3.333,
      "target_ns": 3.333
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "smp_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fluke_qrd_tb",
    "files": [
      "tb/fluke_qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=converge",
      "+test=overrun",
      "+test=config_race,limits",
      "+test=singular",
      "+test=phase,nco_phase",
      "+test=core_reset",
      "+test=smp_reset,smp_reset_rows",
      "+test=fab_reset,core_reset_read",
      "+test=registers_triggers,core_reset_irq,core_reset_first_read",
      "+test=pim_busy,core_reset_pim,smp_reset_pim",
      "+test=reset_copy,reset_link,nco_sync"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fluke_model.py",
  "macros": [
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_solve_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
