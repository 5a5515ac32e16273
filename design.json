{
  "top": "vaportrail",
  "files": [
    "rtl/vt_reset_sync.v",
    "rtl/vt_sync.v",
    "rtl/vt_clock_gate.v",
    "rtl/vt_ram_256x64.v",
    "rtl/vt_ram_256x32.v",
    "rtl/vt_regfile_128x64.v",
    "rtl/vt_round.v",
    "rtl/vt_saturate.v",
    "rtl/vt_operand.v",
    "rtl/vt_magnitude.v",
    "rtl/vt_multiplier.v",
    "rtl/vt_lane.v",
    "rtl/vt_hub.v",
    "rtl/vt_scalar.v",
    "rtl/vt_sequencer.v",
    "rtl/vt_ingest.v",
    "rtl/vt_registers.v",
    "rtl/vt_report.v",
    "rtl/vt_aligner.v",
    "rtl/vt_twiddle_table.v",
    "rtl/vt_bin_select.v",
    "rtl/vt_coefficient_pipe.v",
    "rtl/vt_code_packer.v",
    "rtl/vt_compressor.v",
    "rtl/vaportrail.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.904224,
      "target_ns": 0.904224
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
    "top": "vaportrail_tb",
    "files": [
      "tb/vaportrail_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=reset_core",
      "+test=reset_bus",
      "+test=buffers",
      "+test=malformed",
      "+test=registers",
      "+test=crossing",
      "+test=report_stall",
      "+test=report_data",
      "+test=bus_rules"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/vaportrail_func.sdc"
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
