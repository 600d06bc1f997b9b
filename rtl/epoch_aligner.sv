// ----------------------------------------------------------------------------
// epoch_aligner.sv
// Superframe count and report age check
// ----------------------------------------------------------------------------
module epoch_aligner (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tu_epoch,
  input  logic [15:0] tu_superframe,
  input  logic        age_check,
  input  logic [15:0] check_timestamp,
  input  logic [14:0] age_limit,
  output logic [15:0] now,
  output logic        report_future,
  output logic        report_stale
);

  logic [15:0] age;

  assign age = now - check_timestamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now           <= 16'd0;
      report_future <= 1'b0;
      report_stale  <= 1'b0;
    end else begin
      if (tu_epoch) begin
        now <= tu_superframe;
      end
      report_future <= age_check && age[15];
      report_stale  <= age_check && !age[15] && (age[14:0] > age_limit);
    end
  end

endmodule
