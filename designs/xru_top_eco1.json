{
  "top": "xru_top",
  "files": [
    "build/xru_top_eco1/src/rtl/xru_pkg.sv",
    "build/xru_top_eco1/src/rtl/xru_secded_pkg.sv",
    "build/xru_top_eco1/src/rtl/xru_axi_slave.sv",
    "build/xru_top_eco1/src/rtl/xru_clock_gate.sv",
    "build/xru_top_eco1/src/rtl/xru_event_capture.sv",
    "build/xru_top_eco1/src/rtl/xru_event_counter.sv",
    "build/xru_top_eco1/src/rtl/xru_event_port.sv",
    "build/xru_top_eco1/src/rtl/xru_mbist_ctrl.sv",
    "build/xru_top_eco1/src/rtl/xru_part.sv",
    "build/xru_top_eco1/src/rtl/xru_part_control.sv",
    "build/xru_top_eco1/src/rtl/xru_regs.sv",
    "build/xru_top_eco1/src/rtl/xru_replay_seq.sv",
    "build/xru_top_eco1/src/rtl/xru_reset_pipe.sv",
    "build/xru_top_eco1/src/rtl/xru_ret_ctrl.sv",
    "build/xru_top_eco1/src/rtl/xru_ret_prefetch.sv",
    "build/xru_top_eco1/src/rtl/xru_ret_ram.sv",
    "build/xru_top_eco1/src/rtl/xru_rx_align.sv",
    "build/xru_top_eco1/src/rtl/xru_rx_capture.sv",
    "build/xru_top_eco1/src/rtl/xru_rx_correct.sv",
    "build/xru_top_eco1/src/rtl/xru_rx_output.sv",
    "build/xru_top_eco1/src/rtl/xru_rx_select.sv",
    "build/xru_top_eco1/src/rtl/xru_secded_dec.sv",
    "build/xru_top_eco1/src/rtl/xru_secded_enc.sv",
    "build/xru_top_eco1/src/rtl/xru_sync.sv",
    "build/xru_top_eco1/src/rtl/xru_tdr.sv",
    "build/xru_top_eco1/src/rtl/xru_top.sv",
    "build/xru_top_eco1/src/rtl/xru_tx_lane.sv",
    "build/xru_top_eco1/src/rtl/xru_xchg_regs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "tap_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "xru_tb",
    "files": [
      "build/xru_top_eco1/src/tb/xru_model_pkg.sv",
      "build/xru_top_eco1/src/tb/xru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=replay",
      "+test=replay_sparse",
      "+test=align",
      "+test=codec",
      "+test=registers",
      "+test=crossing",
      "+test=reset_core",
      "+test=reset_ports",
      "+test=reset_min",
      "+test=bist",
      "+test=bist_fault +sram_stuck=7"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "build/xru_top_eco1/src/tb/xru_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "xru_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eco1.mk",
    "sdc": [
      "constraints/xru_top_func.sdc"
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
