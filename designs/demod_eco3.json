{
  "top": "demod",
  "files": [
    "build/eco3/src/rtl/demod_pkg.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/sync_2ff.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/sram_512x32.sv",
    "build/eco3/src/rtl/twiddle_rom.sv",
    "build/eco3/src/rtl/butterfly.sv",
    "build/eco3/src/rtl/transform_ctrl.sv",
    "build/eco3/src/rtl/work_ports.sv",
    "build/eco3/src/rtl/sequencer.sv",
    "build/eco3/src/rtl/host_estimator.sv",
    "build/eco3/src/rtl/equalizer.sv",
    "build/eco3/src/rtl/tracker.sv",
    "build/eco3/src/rtl/est_ports.sv",
    "build/eco3/src/rtl/llr_output.sv",
    "build/eco3/src/rtl/sample_input.sv",
    "build/eco3/src/rtl/ahb_port.sv",
    "build/eco3/src/rtl/reg_file.sv",
    "build/eco3/src/rtl/demod.sv"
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
      "build/eco3/src/tb/models/sram_2kbyte_model.sv",
      "build/eco3/src/tb/demod_tb.sv"
    ],
    "inc": [],
    "defines": {
      "CASE_FOLDER": "\"build/eco3/src/tests/cases/\""
    },
    "data": [
      "build/eco3/src/tests/cases"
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
      "+test=amplitude",
      "+test=late_changes"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "build/eco3/src/doc/plan.rst",
  "model": "build/eco3/src/model/demod_model.py",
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
