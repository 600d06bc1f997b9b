// ----------------------------------------------------------------------------
// csi_core_if.sv
// Core clock, reset, matrix-engine and timing-unit pins
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

interface csi_core_if;
  logic        core_clk;
  logic        core_rst_n;
  logic        me_req_valid;
  logic [7:0]  me_req_user;
  logic [6:0]  me_req_tag;
  logic        me_out_valid;
  logic        me_out_last;
  logic [7:0]  me_out_tag;
  logic [63:0] me_out_data;
  logic        tu_epoch;
  logic [15:0] tu_superframe;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  // Class code triggers this after writing pins, see the testbench top
  event changed;
endinterface
