// ----------------------------------------------------------------------------
// core_port_driver.sv
// Matrix-engine requests and timing-unit epochs
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module core_port_driver (
  input  logic        core_clk,
  output logic        me_req_valid,
  output logic [7:0]  me_req_user,
  output logic [6:0]  me_req_tag,
  output logic        tu_epoch,
  output logic [15:0] tu_superframe
);
  import csi_scoreboard_pkg::*;

  int request_edge = -1000;
  int epoch_edge   = -1000;

  initial begin
    me_req_valid = 0;
    me_req_user = 0;
    me_req_tag = 0;
    tu_epoch = 0;
    tu_superframe = 0;
  end

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------
  // Inputs change at the falling edge, half a cycle clear of the sampling edge
  task automatic request(int user, int tag);
    int sample_edge;
    @(negedge core_clk);
    sample_edge = scoreboard.edge_index + 1;
    me_req_valid = 1;
    me_req_user = user;
    me_req_tag = tag;
    request_edge = sample_edge;
    @(posedge core_clk);
    void'(scoreboard.request_sampled(sample_edge, user, tag));
    fork
      begin
        @(negedge core_clk);
        if (request_edge == sample_edge) begin
          me_req_valid = 0;
`ifdef VERILATOR
          me_req_user = $urandom;
          me_req_tag = $urandom;
`else
          me_req_user = 'x;
          me_req_tag = 'x;
`endif
        end
      end
    join_none
  endtask

  // Request stream with the given spacing in edges
  task automatic request_stream(int count, int spacing, int users[$], int tags_from = 0);
    for (int n = 0; n < count; n++) begin
      request(users[n % users.size()], (tags_from + n) & 'h7F);
      repeat (spacing - 1)
        @(posedge core_clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Epochs
  // --------------------------------------------------------------------------
  task automatic epoch(int value);
    int sample_edge;
    @(negedge core_clk);
    sample_edge = scoreboard.edge_index + 1;
    tu_epoch = 1;
    tu_superframe = value;
    epoch_edge = sample_edge;
    @(posedge core_clk);
    scoreboard.epoch_sampled(sample_edge, value);
    @(negedge core_clk);
    tu_epoch = 0;
    tu_superframe = $urandom;
  endtask

endmodule
