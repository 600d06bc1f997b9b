// ----------------------------------------------------------------------------
// core_port_driver.sv
// Matrix-engine requests and timing-unit epochs
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package core_port_driver_pkg;
  import csi_scoreboard_pkg::*;

  class core_port_driver;
    virtual csi_core_if vif;
    int            request_edge;
    request_record last_request;

    function new(virtual csi_core_if core_pins);
      vif = core_pins;
      request_edge = -1000;
      vif.me_req_valid = 0;
      vif.me_req_user = 0;
      vif.me_req_tag = 0;
      vif.tu_epoch = 0;
      vif.tu_superframe = 0;
      -> vif.changed;
    endfunction

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    // Inputs change at the falling edge, half a cycle clear of the sampling edge
    task request(int user, int tag);
      int sample_edge;
      @(negedge vif.core_clk);
      sample_edge = scoreboard.edge_index + 1;
      vif.me_req_valid = 1;
      vif.me_req_user = user;
      vif.me_req_tag = tag;
      -> vif.changed;
      request_edge = sample_edge;
      @(posedge vif.core_clk);
      last_request = scoreboard.request_sampled(sample_edge, user, tag);
      fork
        release_request(sample_edge);
      join_none
    endtask

    task release_request(int sample_edge);
      @(negedge vif.core_clk);
      if (request_edge == sample_edge) begin
        vif.me_req_valid = 0;
`ifdef VERILATOR
        vif.me_req_user = $urandom;
        vif.me_req_tag = $urandom;
`else
        vif.me_req_user = 'x;
        vif.me_req_tag = 'x;
`endif
        -> vif.changed;
      end
    endtask

    // ------------------------------------------------------------------------
    // Epochs
    // ------------------------------------------------------------------------
    task epoch(int value);
      int sample_edge;
      @(negedge vif.core_clk);
      sample_edge = scoreboard.edge_index + 1;
      vif.tu_epoch = 1;
      vif.tu_superframe = value;
      -> vif.changed;
      @(posedge vif.core_clk);
      scoreboard.epoch_sampled(sample_edge, value);
      fork
        release_epoch();
      join_none
    endtask

    task release_epoch();
      @(negedge vif.core_clk);
      vif.tu_epoch = 0;
      vif.tu_superframe = $urandom;
      -> vif.changed;
    endtask
  endclass

endpackage
