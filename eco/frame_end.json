{
  "top": "sru",
  "files": [
    "build/sru_frame_end/src/rtl/sru_clock_gate.sv",
    "build/sru_frame_end/src/rtl/sru_sram.sv",
    "build/sru_frame_end/src/rtl/sru_fifo.sv",
    "build/sru_frame_end/src/rtl/sru_stage_config.sv",
    "build/sru_frame_end/src/rtl/sru_requant.sv",
    "build/sru_frame_end/src/rtl/sru_window.sv",
    "build/sru_frame_end/src/rtl/sru_conv3x3.sv",
    "build/sru_frame_end/src/rtl/sru_pointwise.sv",
    "build/sru_frame_end/src/rtl/sru_first_layer.sv",
    "build/sru_frame_end/src/rtl/sru_feature_store.sv",
    "build/sru_frame_end/src/rtl/sru_ds_layer.sv",
    "build/sru_frame_end/src/rtl/sru_output_layer.sv",
    "build/sru_frame_end/src/rtl/sru_luma_store.sv",
    "build/sru_frame_end/src/rtl/sru_cubic.sv",
    "build/sru_frame_end/src/rtl/sru_input_link.sv",
    "build/sru_frame_end/src/rtl/sru_link_fifo.sv",
    "build/sru_frame_end/src/rtl/sru_output_link.sv",
    "build/sru_frame_end/src/rtl/sru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.714,
      "target_ns": 0.714
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sru_tb",
    "files": [
      "build/sru_frame_end/src/tb/sru_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/sru_frame_end/src/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=line_even",
      "+test=line_burst",
      "+test=widths",
      "+test=config",
      "+test=stall +seed=1",
      "+test=stall +seed=2",
      "+test=malformed",
      "+test=flat",
      "+test=reset +seed=1 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset +seed=2 +verilator+rand+reset+2 +verilator+seed+23",
      "+test=frame_end"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/sru_frame_end/src/model/sru_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
