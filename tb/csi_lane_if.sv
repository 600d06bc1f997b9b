// ----------------------------------------------------------------------------
// csi_lane_if.sv
// Pins of one receive lane
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

interface csi_lane_if;
  logic       rx_clk;
  logic [7:0] rx_data;
  logic       rx_frame;
  logic       rx_rst_n;

  // Class code triggers this after writing pins, see the testbench top
  event changed;

  // Capture flop start values for capture_preset.sv
  logic [8:0] preset_rise;
  logic [8:0] preset_fall;
  int         presets_applied;
  event       preset;
endinterface
