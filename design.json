{
  "top": "curassow_pdm",
  "files": [
    "rtl/pdm_clock_gate.sv",
    "rtl/pdm_coeff.sv",
    "rtl/pdm_cordic.sv",
    "rtl/pdm_delay_buffer.sv",
    "rtl/pdm_derotator.sv",
    "rtl/pdm_ingress.sv",
    "rtl/pdm_moments.sv",
    "rtl/pdm_pilot_sums.sv",
    "rtl/pdm_reg_port.sv",
    "rtl/pdm_regs.sv",
    "rtl/pdm_reset_sync.sv",
    "rtl/pdm_solver.sv",
    "rtl/pdm_solver_iteration.sv",
    "rtl/pdm_solver_jones.sv",
    "rtl/pdm_sram_256x128.sv",
    "rtl/pdm_sram_64x256.sv",
    "rtl/pdm_stokes.sv",
    "rtl/pdm_sync.sv",
    "rtl/pdm_window_ctrl.sv",
    "rtl/curassow_pdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "curassow_pdm_tb",
    "files": [
      "tb/curassow_pdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=window",
      "+case=freeze",
      "+case=override",
      "+case=readback",
      "+case=reset_core",
      "+case=reset_cfg",
      "+case=swap",
      "+case=retarder",
      "+case=fullscale",
      "+case=gaps",
      "+case=fullscale +registers"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/curassow_pdm_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Side Effect of Normal Vector Recovery based Polarization Demultiplexing in Stokes Space and the Countermeasure",
      "Polarization Change Monitor Based on Geometrical Analysis in Stokes Space"
    ]
  }
}