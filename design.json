{
  "top": "heron_gru",
  "files": [
    "rtl/heron_pkg.sv",
    "rtl/heron_clock_gate.sv",
    "rtl/heron_sram.sv",
    "rtl/heron_reset_tree.sv",
    "rtl/heron_weight_fifo.sv",
    "rtl/heron_input_port.sv",
    "rtl/heron_output_port.sv",
    "rtl/heron_mac_array.sv",
    "rtl/heron_requantizer.sv",
    "rtl/heron_combine.sv",
    "rtl/heron_memory_port.sv",
    "rtl/heron_feature_decoder.sv",
    "rtl/heron_correlation_decoder.sv",
    "rtl/heron_halo_decoder.sv",
    "rtl/heron_phase_control.sv",
    "rtl/heron_fetch_sequencer.sv",
    "rtl/heron_operand_collector.sv",
    "rtl/heron_issue_control.sv",
    "rtl/heron_result_path.sv",
    "rtl/heron_write_back.sv",
    "rtl/heron_stream_out.sv",
    "rtl/heron_gru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "heron_gru_tb",
    "files": [
      "tb/heron_gru_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=borders",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=reset",
      "+test=ties",
      "+test=halo_order"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/heron_model.py",
  "macros": [
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/heron_gru_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
