// ----------------------------------------------------------------------------
// output_monitor.sv
// Cycle check of the east outputs
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module output_monitor (
  input logic        core_clk,
  input logic        me_out_valid,
  input logic        me_out_last,
  input logic [7:0]  me_out_tag,
  input logic [63:0] me_out_data,
  input logic [7:0]  scan_out
);
  import csi_scoreboard_pkg::*;

  always @(posedge core_clk)
    if (scoreboard != null)
      scoreboard.core_edge();

  // Outputs launched by a rising edge are judged half a cycle later
  always @(negedge core_clk)
    if (scoreboard != null) begin
      if (scoreboard.judging && !scoreboard.core_in_reset && !scoreboard.in_test_mode
          && ($isunknown(me_out_valid) || $isunknown(me_out_last) || $isunknown(me_out_tag)
              || $isunknown(me_out_data) || $isunknown(scan_out)))
        scoreboard.error($sformatf("unknown output: valid %b last %b tag %h data %h", me_out_valid, me_out_last, me_out_tag, me_out_data));
      scoreboard.check_output(me_out_valid, me_out_last, me_out_tag, me_out_data, scan_out);
    end

endmodule
