{
  "top": "demod",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_512x32.sv",
    "rtl/twiddle_rom.sv",
    "rtl/butterfly.sv",
    "rtl/transform_ctrl.sv",
    "rtl/work_ports.sv",
    "rtl/sequencer.sv",
    "rtl/host_estimator.sv",
    "rtl/equalizer.sv",
    "rtl/tracker.sv",
    "rtl/est_ports.sv",
    "rtl/llr_output.sv",
    "rtl/sample_input.sv",
    "rtl/ahb_port.sv",
    "rtl/reg_file.sv",
    "rtl/demod.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 11.198,
      "target_ns": 11.198
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "demod_tb",
    "files": [
      "tb/models/sram_2kbyte_model.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=nominal",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_sweep",
      "+test=ahb",
      "+test=malformed",
      "+test=restart",
      "+test=snapshot",
      "+test=amplitude"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/demod_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}