// ----------------------------------------------------------------------------
// csi_aggregator.sv
// Channel-state aggregator and prediction buffer, top level
// ----------------------------------------------------------------------------
module csi_aggregator #(
  parameter int ROTATORS = 1
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        rx_clk0,
  input  logic [7:0]  rx_data0,
  input  logic        rx_frame0,
  input  logic        rx_rst0_n,
  input  logic        rx_clk1,
  input  logic [7:0]  rx_data1,
  input  logic        rx_frame1,
  input  logic        rx_rst1_n,
  input  logic        me_req_valid,
  input  logic [7:0]  me_req_user,
  input  logic [6:0]  me_req_tag,
  output logic        me_out_valid,
  output logic        me_out_last,
  output logic [7:0]  me_out_tag,
  output logic [63:0] me_out_data,
  input  logic        tu_epoch,
  input  logic [15:0] tu_superframe,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic core_reset_n;

  reset_synchronizer u_core_reset (
    .clock         (core_clk),
    .async_reset_n (core_rst_n),
    .test_mode     (test_mode),
    .test_reset_n  (core_rst_n),
    .reset_n       (core_reset_n)
  );

  // --------------------------------------------------------------------------
  // Receive lanes
  // --------------------------------------------------------------------------

  logic        lane0_abort;
  logic        lane0_frame_available;
  logic [32:0] lane0_read_word;
  logic        lane0_read_pop;
  logic        lane0_crc_error;
  logic        lane0_length_error;
  logic        lane0_type_error;
  logic        lane0_overflow;
  logic        lane1_abort;
  logic        lane1_frame_available;
  logic [32:0] lane1_read_word;
  logic        lane1_read_pop;
  logic        lane1_crc_error;
  logic        lane1_length_error;
  logic        lane1_type_error;
  logic        lane1_overflow;

  lane_receiver u_lane0 (
    .rx_clk          (rx_clk0),
    .rx_data         (rx_data0),
    .rx_frame        (rx_frame0),
    .rx_rst_n        (rx_rst0_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_rst_pin_n  (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .lane_abort      (lane0_abort),
    .frame_available (lane0_frame_available),
    .read_word       (lane0_read_word),
    .read_pop        (lane0_read_pop),
    .crc_error       (lane0_crc_error),
    .length_error    (lane0_length_error),
    .type_error      (lane0_type_error),
    .overflow        (lane0_overflow)
  );

  lane_receiver u_lane1 (
    .rx_clk          (rx_clk1),
    .rx_data         (rx_data1),
    .rx_frame        (rx_frame1),
    .rx_rst_n        (rx_rst1_n),
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .core_rst_pin_n  (core_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .lane_abort      (lane1_abort),
    .frame_available (lane1_frame_available),
    .read_word       (lane1_read_word),
    .read_pop        (lane1_read_pop),
    .crc_error       (lane1_crc_error),
    .length_error    (lane1_length_error),
    .type_error      (lane1_type_error),
    .overflow        (lane1_overflow)
  );

  // --------------------------------------------------------------------------
  // Report path
  // --------------------------------------------------------------------------

  logic         fill_ready;
  logic         fill_start;
  logic [7:0]   fill_user;
  logic [15:0]  fill_timestamp;
  logic         fill_beam_write;
  logic [3:0]   fill_beam;
  logic         fill_write;
  logic [3:0]   fill_word;
  logic [31:0]  fill_data;
  logic         fill_complete;
  logic         fill_cancel;
  logic         report_future;
  logic         report_stale;
  logic         register_write;
  logic         register_read;
  logic [7:0]   register_address;
  logic [15:0]  register_write_data;
  logic [6:0]   register_read_tag;
  logic         register_read_busy;
  logic         frame_abandoned;

  logic [15:0]  now;
  logic [15:0]  k_phase;
  logic [15:0]  k_rate;
  logic [15:0]  round_trip;
  logic [14:0]  age_limit;

  logic         status_valid;
  logic [6:0]   status_tag;
  logic [7:0]   status_address;
  logic [31:0]  status_data;
  logic         status_pop;

  logic         bank_read_request;
  logic [3:0]   bank_read_bank;
  logic [8:0]   bank_read_address;
  logic         bank_read_done;
  logic [31:0]  bank_read_data;

  logic [1:0]   buffer_full;
  logic [1:0]   buffer_busy;
  logic [1:0]   serving_ready;
  logic         serving_select;
  logic [31:0]  serving_coefficient;
  logic         header_select;
  logic [7:0]   header_user;
  logic [15:0]  header_timestamp;
  logic [3:0]   header_beam;
  logic [15:0]  header_k_phase;
  logic [15:0]  header_k_rate;
  logic [14:0]  header_age_limit;
  logic [15:0]  header_now;
  logic         vector_select;
  logic [511:0] stage_vector;
  logic [1:0]   buffer_release;

  logic         state_read_request;
  logic [7:0]   state_read_user;
  logic         state_read_done;
  logic [31:0]  state_word_a;
  logic [31:0]  state_word_b;
  logic         state_valid;
  logic         commit_request;
  logic [7:0]   commit_user;
  logic [31:0]  commit_word_a;
  logic [31:0]  commit_word_b;
  logic [511:0] commit_vector;
  logic         commit_accept;
  logic         commit_done;
  logic         report_committed;
  logic         report_out_of_order;

  logic         request_served;
  logic         request_dropped;

  frame_parser u_parser (
    .clk                   (core_clk),
    .rst_n                 (core_reset_n),
    .lane0_abort           (lane0_abort),
    .lane0_frame_available (lane0_frame_available),
    .lane0_read_word       (lane0_read_word),
    .lane0_read_pop        (lane0_read_pop),
    .lane1_abort           (lane1_abort),
    .lane1_frame_available (lane1_frame_available),
    .lane1_read_word       (lane1_read_word),
    .lane1_read_pop        (lane1_read_pop),
    .fill_ready            (fill_ready),
    .fill_start            (fill_start),
    .fill_user             (fill_user),
    .fill_timestamp        (fill_timestamp),
    .fill_beam_write       (fill_beam_write),
    .fill_beam             (fill_beam),
    .fill_write            (fill_write),
    .fill_word             (fill_word),
    .fill_data             (fill_data),
    .fill_complete         (fill_complete),
    .fill_cancel           (fill_cancel),
    .report_future         (report_future),
    .report_stale          (report_stale),
    .register_write        (register_write),
    .register_read         (register_read),
    .register_address      (register_address),
    .register_write_data   (register_write_data),
    .register_read_tag     (register_read_tag),
    .register_read_busy    (register_read_busy),
    .frame_abandoned       (frame_abandoned)
  );

  epoch_aligner u_epoch (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .tu_epoch        (tu_epoch),
    .tu_superframe   (tu_superframe),
    .age_check       (fill_start),
    .check_timestamp (fill_timestamp),
    .age_limit       (age_limit),
    .now             (now),
    .report_future   (report_future),
    .report_stale    (report_stale)
  );

  config_registers u_registers (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_tag   (register_read_tag),
    .register_read_busy  (register_read_busy),
    .now                 (now),
    .k_phase             (k_phase),
    .k_rate              (k_rate),
    .round_trip          (round_trip),
    .age_limit           (age_limit),
    .status_valid        (status_valid),
    .status_tag          (status_tag),
    .status_address      (status_address),
    .status_data         (status_data),
    .status_pop          (status_pop),
    .bank_read_request   (bank_read_request),
    .bank_read_bank      (bank_read_bank),
    .bank_read_address   (bank_read_address),
    .bank_read_done      (bank_read_done),
    .bank_read_data      (bank_read_data),
    .report_committed    (report_committed),
    .report_stale        (report_stale),
    .report_future       (report_future),
    .report_out_of_order (report_out_of_order),
    .lane0_crc_error     (lane0_crc_error),
    .lane0_length_error  (lane0_length_error),
    .lane0_type_error    (lane0_type_error),
    .lane0_overflow      (lane0_overflow),
    .lane1_crc_error     (lane1_crc_error),
    .lane1_length_error  (lane1_length_error),
    .lane1_type_error    (lane1_type_error),
    .lane1_overflow      (lane1_overflow),
    .request_served      (request_served),
    .request_dropped     (request_dropped),
    .frame_abandoned     (frame_abandoned)
  );

  report_stage u_stage (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .k_phase             (k_phase),
    .k_rate              (k_rate),
    .age_limit           (age_limit),
    .now                 (now),
    .fill_start          (fill_start),
    .fill_user           (fill_user),
    .fill_timestamp      (fill_timestamp),
    .fill_beam_write     (fill_beam_write),
    .fill_beam           (fill_beam),
    .fill_write          (fill_write),
    .fill_word           (fill_word),
    .fill_data           (fill_data),
    .fill_complete       (fill_complete),
    .fill_cancel         (fill_cancel),
    .fill_ready          (fill_ready),
    .buffer_full         (buffer_full),
    .buffer_busy         (buffer_busy),
    .serving_ready       (serving_ready),
    .serving_select      (serving_select),
    .serving_coefficient (serving_coefficient),
    .header_select       (header_select),
    .header_user         (header_user),
    .header_timestamp    (header_timestamp),
    .header_beam         (header_beam),
    .header_k_phase      (header_k_phase),
    .header_k_rate       (header_k_rate),
    .header_age_limit    (header_age_limit),
    .header_now          (header_now),
    .vector_select       (vector_select),
    .stage_vector        (stage_vector),
    .buffer_release      (buffer_release)
  );

  phase_tracker u_tracker (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .buffer_full         (buffer_full),
    .buffer_busy         (buffer_busy),
    .serving_ready       (serving_ready),
    .serving_select      (serving_select),
    .serving_coefficient (serving_coefficient),
    .header_select       (header_select),
    .header_user         (header_user),
    .header_timestamp    (header_timestamp),
    .header_beam         (header_beam),
    .header_k_phase      (header_k_phase),
    .header_k_rate       (header_k_rate),
    .header_age_limit    (header_age_limit),
    .header_now          (header_now),
    .vector_select       (vector_select),
    .stage_vector        (stage_vector),
    .buffer_release      (buffer_release),
    .state_read_request  (state_read_request),
    .state_read_user     (state_read_user),
    .state_read_done     (state_read_done),
    .state_word_a        (state_word_a),
    .state_word_b        (state_word_b),
    .state_valid         (state_valid),
    .commit_request      (commit_request),
    .commit_user         (commit_user),
    .commit_word_a       (commit_word_a),
    .commit_word_b       (commit_word_b),
    .commit_vector       (commit_vector),
    .commit_accept       (commit_accept),
    .commit_done         (commit_done),
    .report_committed    (report_committed),
    .report_out_of_order (report_out_of_order)
  );

  // --------------------------------------------------------------------------
  // Bank control
  // --------------------------------------------------------------------------

  logic             request_sampled;
  logic [7:0]       request_user;
  logic             request_state_valid;

  logic [8:0]       port0_enable;
  logic [8:0]       port0_write;
  logic [8:0][8:0]  port0_address;
  logic [8:0][31:0] port0_write_data;
  logic [8:0][31:0] port0_read_data;
  logic [8:0]       port1_enable;
  logic [8:0][8:0]  port1_address;
  logic [8:0][31:0] port1_read_data;

  bank_controller #(
    .ROTATORS (ROTATORS)
  ) u_bank_controller (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .now                 (now),
    .age_limit           (age_limit),
    .request_sampled     (request_sampled),
    .request_user        (request_user),
    .request_state_valid (request_state_valid),
    .state_read_request  (state_read_request),
    .state_read_user     (state_read_user),
    .state_read_done     (state_read_done),
    .state_word_a        (state_word_a),
    .state_word_b        (state_word_b),
    .state_valid         (state_valid),
    .commit_request      (commit_request),
    .commit_user         (commit_user),
    .commit_word_a       (commit_word_a),
    .commit_word_b       (commit_word_b),
    .commit_vector       (commit_vector),
    .commit_accept       (commit_accept),
    .commit_done         (commit_done),
    .bank_read_request   (bank_read_request),
    .bank_read_bank      (bank_read_bank),
    .bank_read_address   (bank_read_address),
    .bank_read_done      (bank_read_done),
    .bank_read_data      (bank_read_data),
    .port0_enable        (port0_enable),
    .port0_write         (port0_write),
    .port0_address       (port0_address),
    .port0_write_data    (port0_write_data),
    .port0_read_data     (port0_read_data)
  );

  // --------------------------------------------------------------------------
  // Request path
  // --------------------------------------------------------------------------

  logic [15:0]               cosine;
  logic [15:0]               sine;
  logic                      rotation_zero;
  logic [ROTATORS-1:0][31:0] rotator_input;
  logic [ROTATORS-1:0][31:0] rotator_output;

  vector_assembler #(
    .ROTATORS (ROTATORS)
  ) u_assembler (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .me_req_valid    (me_req_valid),
    .me_req_user     (me_req_user),
    .me_req_tag      (me_req_tag),
    .me_out_valid    (me_out_valid),
    .me_out_last     (me_out_last),
    .me_out_tag      (me_out_tag),
    .me_out_data     (me_out_data),
    .request_sampled (request_sampled),
    .request_user    (request_user),
    .request_served  (request_served),
    .request_dropped (request_dropped),
    .port1_enable    (port1_enable),
    .port1_address   (port1_address),
    .vector_data     (port1_read_data[7:0]),
    .rotation_zero   (rotation_zero),
    .rotator_input   (rotator_input),
    .rotator_output  (rotator_output),
    .status_valid    (status_valid),
    .status_tag      (status_tag),
    .status_address  (status_address),
    .status_data     (status_data),
    .status_pop      (status_pop)
  );

  phase_predictor u_predictor (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .now                 (now),
    .round_trip          (round_trip),
    .age_limit           (age_limit),
    .request_sampled     (request_sampled),
    .request_state_valid (request_state_valid),
    .state_data          (port1_read_data[8]),
    .cosine              (cosine),
    .sine                (sine),
    .rotation_zero       (rotation_zero)
  );

  for (genvar r = 0; r < ROTATORS; r++) begin : rotator
    complex_rotator u_rotator (
      .clk         (core_clk),
      .coefficient (rotator_input[r]),
      .cosine      (cosine),
      .sine        (sine),
      .rotated     (rotator_output[r])
    );
  end

  // --------------------------------------------------------------------------
  // Memory banks
  // --------------------------------------------------------------------------

  // Banks 0 to 7 hold the vectors, bank 8 the tracker state
  sram_512x32 u_bank0 (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .enable0       (port0_enable[0]),
    .write_enable0 (port0_write[0]),
    .address0      (port0_address[0]),
    .write_data0   (port0_write_data[0]),
    .read_data0    (port0_read_data[0]),
    .enable1       (port1_enable[0]),
    .address1      (port1_address[0]),
    .read_data1    (port1_read_data[0])
  );

  sram_512x32 u_bank1 (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .enable0       (port0_enable[1]),
    .write_enable0 (port0_write[1]),
    .address0      (port0_address[1]),
    .write_data0   (port0_write_data[1]),
    .read_data0    (port0_read_data[1]),
    .enable1       (port1_enable[1]),
    .address1      (port1_address[1]),
    .read_data1    (port1_read_data[1])
  );

  sram_512x32 u_bank2 (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .enable0       (port0_enable[2]),
    .write_enable0 (port0_write[2]),
    .address0      (port0_address[2]),
    .write_data0   (port0_write_data[2]),
    .read_data0    (port0_read_data[2]),
    .enable1       (port1_enable[2]),
    .address1      (port1_address[2]),
    .read_data1    (port1_read_data[2])
  );

  sram_512x32 u_bank3 (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .enable0       (port0_enable[3]),
    .write_enable0 (port0_write[3]),
    .address0      (port0_address[3]),
    .write_data0   (port0_write_data[3]),
    .read_data0    (port0_read_data[3]),
    .enable1       (port1_enable[3]),
    .address1      (port1_address[3]),
    .read_data1    (port1_read_data[3])
  );

  sram_512x32 u_bank4 (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .enable0       (port0_enable[4]),
    .write_enable0 (port0_write[4]),
    .address0      (port0_address[4]),
    .write_data0   (port0_write_data[4]),
    .read_data0    (port0_read_data[4]),
    .enable1       (port1_enable[4]),
    .address1      (port1_address[4]),
    .read_data1    (port1_read_data[4])
  );

  sram_512x32 u_bank5 (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .enable0       (port0_enable[5]),
    .write_enable0 (port0_write[5]),
    .address0      (port0_address[5]),
    .write_data0   (port0_write_data[5]),
    .read_data0    (port0_read_data[5]),
    .enable1       (port1_enable[5]),
    .address1      (port1_address[5]),
    .read_data1    (port1_read_data[5])
  );

  sram_512x32 u_bank6 (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .enable0       (port0_enable[6]),
    .write_enable0 (port0_write[6]),
    .address0      (port0_address[6]),
    .write_data0   (port0_write_data[6]),
    .read_data0    (port0_read_data[6]),
    .enable1       (port1_enable[6]),
    .address1      (port1_address[6]),
    .read_data1    (port1_read_data[6])
  );

  sram_512x32 u_bank7 (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .enable0       (port0_enable[7]),
    .write_enable0 (port0_write[7]),
    .address0      (port0_address[7]),
    .write_data0   (port0_write_data[7]),
    .read_data0    (port0_read_data[7]),
    .enable1       (port1_enable[7]),
    .address1      (port1_address[7]),
    .read_data1    (port1_read_data[7])
  );

  sram_512x32 u_bank8 (
    .clock         (core_clk),
    .test_mode     (test_mode),
    .enable0       (port0_enable[8]),
    .write_enable0 (port0_write[8]),
    .address0      (port0_address[8]),
    .write_data0   (port0_write_data[8]),
    .read_data0    (port0_read_data[8]),
    .enable1       (port1_enable[8]),
    .address1      (port1_address[8]),
    .read_data1    (port1_read_data[8])
  );

endmodule
