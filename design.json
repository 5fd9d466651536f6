{
  "top": "purslane_snr",
  "files": [
    "rtl/axil_slave.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_pair.sv",
    "rtl/channel_power.sv",
    "rtl/code_formatter.sv",
    "rtl/config_regs.sv",
    "rtl/group_accumulator.sv",
    "rtl/input_stage.sv",
    "rtl/line_control.sv",
    "rtl/log2_unit.sv",
    "rtl/merge_writeback.sv",
    "rtl/report_assembly.sv",
    "rtl/report_divider.sv",
    "rtl/report_fifo.sv",
    "rtl/report_sequencer.sv",
    "rtl/report_stream.sv",
    "rtl/report_engine.sv",
    "rtl/report_read_port.sv",
    "rtl/rst_sync.sv",
    "rtl/symbol_tracker.sv",
    "rtl/tone_input.sv",
    "rtl/purslane_snr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axil_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "purslane_snr_tb",
    "files": [
      "tb/purslane_snr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reset_compute",
      "+test=reset_axil",
      "+test=reset_both",
      "+test=backpressure",
      "+test=backtoback",
      "+test=saturation",
      "+test=config"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/purslane_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func_1250.sdc"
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
