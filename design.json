{
  "top": "zoomraster",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/fs4_mixer.sv",
    "rtl/nco_sine_table.sv",
    "rtl/nco_mixer.sv",
    "rtl/cic_decimator.sv",
    "rtl/halfband_decimator.sv",
    "rtl/twiddle_table.sv",
    "rtl/sliding_dft.sv",
    "rtl/log_tables.sv",
    "rtl/log_row.sv",
    "rtl/hist_bank.sv",
    "rtl/readout.sv",
    "rtl/sample_pacing.sv",
    "rtl/record_in.sv",
    "rtl/apb_regs.sv",
    "rtl/core_control.sv",
    "rtl/view.sv",
    "rtl/zoomraster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "zoomraster_tb",
    "files": [
      "tb/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/zoomraster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=commands",
      "+test=registers",
      "+test=settings_sweep",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min",
      "+test=reset_min +seed=2",
      "+test=reset_record"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/zoomraster_model.py",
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
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
