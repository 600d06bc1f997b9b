// ----------------------------------------------------------------------------
// status_queue.sv
// Four-entry queue of register read responses
// ----------------------------------------------------------------------------
module status_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,
  input  logic [6:0]  push_tag,
  input  logic [7:0]  push_address,
  input  logic [31:0] push_data,
  output logic        full,
  output logic        status_valid,
  output logic [6:0]  status_tag,
  output logic [7:0]  status_address,
  output logic [31:0] status_data,
  input  logic        status_pop
);

  localparam int DEPTH = 4;
  localparam int ENTRY = 47;

  // The head stays in entry 0, so the output bus sees registers only
  logic [DEPTH-1:0]            occupied;
  logic [DEPTH-1:0][ENTRY-1:0] entries;
  logic [DEPTH-1:0][ENTRY-1:0] advanced;
  logic [ENTRY-1:0]            pushed;
  logic                        pop;
  logic [DEPTH-1:0]            remaining;
  logic [DEPTH-1:0]            target;

  assign pop       = status_pop && occupied[0];
  assign remaining = pop ? (occupied >> 1) : occupied;
  assign advanced  = pop ? (entries >> ENTRY) : entries;
  assign pushed    = {push_tag, push_address, push_data};

  // Lowest free entry after the pop
  always_comb begin
    target = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!remaining[entry]) begin
        target        = '0;
        target[entry] = push;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
      entries  <= '0;
    end else begin
      occupied <= remaining | target;
      for (int entry = 0; entry < DEPTH; entry++) begin
        entries[entry] <= target[entry] ? pushed : advanced[entry];
      end
    end
  end

  assign full           = occupied[DEPTH-1];
  assign status_valid   = occupied[0];
  assign status_tag     = entries[0][46:40];
  assign status_address = entries[0][39:32];
  assign status_data    = entries[0][31:0];

endmodule
