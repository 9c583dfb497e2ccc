{
  "top": "interference_scanner",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_64x28.sv",
    "rtl/clock_gate.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/twiddle_unit.sv",
    "rtl/capture_window.sv",
    "rtl/transform_control.sv",
    "rtl/butterfly_unit.sv",
    "rtl/sample_bank.sv",
    "rtl/power_fold.sv",
    "rtl/map_store.sv",
    "rtl/spur_tracker.sv",
    "rtl/notch_planner.sv",
    "rtl/scan_sequencer.sv",
    "rtl/apb_registers.sv",
    "rtl/interference_scanner.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_apb",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "interference_scanner_tb",
    "files": [
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/interference_scanner_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=resets",
      "+test=collisions",
      "+test=memories",
      "+test=backpressure",
      "+test=levels",
      "+test=halves",
      "+test=fullscale",
      "+test=band_change",
      "+test=average",
      "+test=spur_ageing"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/scanner_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/synth/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fft_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Towards Efficient Kyber on FPGAs: A Processor for Vector of Polynomials",
      "An Area-Time Efficient Hardware Architecture for ML-KEM Post-Quantum Cryptography Standard"
    ]
  }
}
