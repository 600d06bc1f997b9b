{
  "top": "csi_aggregator",
  "files": [
    "rtl/clock_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/capture_delay.sv",
    "rtl/reset_synchronizer.sv",
    "rtl/falling_reset_synchronizer.sv",
    "rtl/bit_synchronizer.sv",
    "rtl/crc16.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_deframer.sv",
    "rtl/gray_event_crossing.sv",
    "rtl/packet_fifo.sv",
    "rtl/lane_reset_control.sv",
    "rtl/lane_receiver.sv",
    "rtl/frame_parser.sv",
    "rtl/status_queue.sv",
    "rtl/config_registers.sv",
    "rtl/epoch_aligner.sv",
    "rtl/report_stage.sv",
    "rtl/cordic_vectoring.sv",
    "rtl/phase_tracker.sv",
    "rtl/bank_controller.sv",
    "rtl/sincos_table.sv",
    "rtl/phase_predictor.sv",
    "rtl/complex_rotator.sv",
    "rtl/vector_assembler.sv",
    "rtl/sram_512x32.sv",
    "rtl/csi_aggregator.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "rx_clk0",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "csi_aggregator_tb",
    "files": [
      "tb/csi_frames_pkg.sv",
      "model/csi_reference.sv",
      "tb/csi_scoreboard_pkg.sv",
      "tb/csi_lane_if.sv",
      "tb/csi_core_if.sv",
      "tb/lane_driver.sv",
      "tb/core_port_driver.sv",
      "tb/csi_tests_pkg.sv",
      "tb/output_monitor.sv",
      "tb/csi_aggregator_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=restart",
      "+test=resets",
      "+test=errors",
      "+test=findings",
      "+test=cases",
      "+test=drop_flags",
      "+test=read_dropped",
      "+test=lane_start"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/csi_reference.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_report_kps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
