// ----------------------------------------------------------------------------
// capture_preset.sv
// Start values of the lane capture flops
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

// This is the one place where the bench reaches inside the design. It is
// compiled only by the make targets of the lane_start run and is left out
// of the bench files of the design description, which keep to the pins.
module capture_preset (
  csi_lane_if lane0_pins,
  csi_lane_if lane1_pins
);

  // A released variable keeps the forced value until its clock assigns it
  // again. The test triggers a preset only while the lane clock is stopped.
  always @(lane0_pins.preset) begin
    force csi_aggregator_tb.dut.u_lane0.capture.rise_capture = lane0_pins.preset_rise;
    force csi_aggregator_tb.dut.u_lane0.capture.fall_capture = lane0_pins.preset_fall;
    #1;
    release csi_aggregator_tb.dut.u_lane0.capture.rise_capture;
    release csi_aggregator_tb.dut.u_lane0.capture.fall_capture;
    lane0_pins.presets_applied++;
  end

  always @(lane1_pins.preset) begin
    force csi_aggregator_tb.dut.u_lane1.capture.rise_capture = lane1_pins.preset_rise;
    force csi_aggregator_tb.dut.u_lane1.capture.fall_capture = lane1_pins.preset_fall;
    #1;
    release csi_aggregator_tb.dut.u_lane1.capture.rise_capture;
    release csi_aggregator_tb.dut.u_lane1.capture.fall_capture;
    lane1_pins.presets_applied++;
  end

endmodule

bind csi_aggregator_tb capture_preset preset (
  .lane0_pins (lane0_pins),
  .lane1_pins (lane1_pins)
);
