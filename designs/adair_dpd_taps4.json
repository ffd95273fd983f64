{
  "top": "adair_dpd",
  "files": [
    "rtl/dpd_pkg.sv",
    "rtl/dpd_clock_mux.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sync.sv",
    "rtl/dpd_clkgen.sv",
    "rtl/dpd_rstgen.sv",
    "rtl/dpd_ingress.sv",
    "rtl/dpd_actuator.sv",
    "rtl/dpd_coef_bank.sv",
    "rtl/dpd_sram_sp256x64.sv",
    "rtl/dpd_sram_tp64x64.sv",
    "rtl/dpd_sram_sp128x64.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_aligner_divider.sv",
    "rtl/dpd_aligner.sv",
    "rtl/dpd_correlator.sv",
    "rtl/dpd_solver_fma.sv",
    "rtl/dpd_solver_rsqrt.sv",
    "rtl/dpd_solver.sv",
    "rtl/dpd_control.sv",
    "rtl/adair_dpd.sv"
  ],
  "inc": [],
  "defines": {
    "ADAIR_DPD_TAPS": "4"
  },
  "clocks": [
    {
      "port": "clk_fs",
      "period_ns": 0.678168,
      "target_ns": 0.678168
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "adair_dpd_tb",
    "files": [
      "tb/adair_dpd_exact_tables.sv",
      "tb/adair_dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +taps=4",
      "+test=swap +taps=4",
      "+test=phases +taps=4",
      "+test=resets +verilator+rand+reset+2 +taps=4",
      "+test=learning +delay=19.7 +taps=4",
      "+test=learning +delay=20.3 +taps=4",
      "+test=errors +taps=4",
      "+test=markers +taps=4",
      "+test=config +taps=4",
      "+test=ownership +taps=4",
      "+test=status +taps=4"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/actuator.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/adair_dpd.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_act_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
