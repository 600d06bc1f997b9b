// ----------------------------------------------------------------------------
// csi_frames_pkg.sv
// Lane frame construction for the testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

package csi_frames_pkg;
  import csi_reference::*;

  typedef byte unsigned byte_queue_t[$];

  // --------------------------------------------------------------------------
  // CRC steps
  // --------------------------------------------------------------------------
  function automatic bit [15:0] crc_step(bit [15:0] crc, byte unsigned value);
    crc ^= {value, 8'h00};
    for (int k = 0; k < 8; k++)
      crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
    return crc;
  endfunction

  function automatic bit [15:0] crc_unshift(bit [15:0] crc, int steps);
    for (int k = 0; k < steps; k++)
      crc = crc[0] ? (((crc ^ 16'h1021) >> 1) | 16'h8000) : (crc >> 1);
    return crc;
  endfunction

  function automatic void append_crc(ref byte_queue_t bytes);
    bit [15:0] crc;
    crc = crc16(bytes, bytes.size());
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Good frames
  // --------------------------------------------------------------------------
  function automatic byte_queue_t report_bytes(int user, int timestamp, int beam, bit [31:0] coefficient[BEAMS], int reserved = 0);
    byte_queue_t bytes;
    bytes.push_back(TYPE_REPORT);
    bytes.push_back(user[7:0]);
    bytes.push_back(timestamp[15:8]);
    bytes.push_back(timestamp[7:0]);
    bytes.push_back(beam[7:0]);
    bytes.push_back(reserved[7:0]);
    for (int b = 0; b < BEAMS; b++) begin
      bytes.push_back(coefficient[b][31:24]);
      bytes.push_back(coefficient[b][23:16]);
      bytes.push_back(coefficient[b][15:8]);
      bytes.push_back(coefficient[b][7:0]);
    end
    append_crc(bytes);
    return bytes;
  endfunction

  function automatic byte_queue_t write_bytes(int address, bit [31:0] data);
    byte_queue_t bytes;
    bytes.push_back(TYPE_WRITE);
    bytes.push_back(address[7:0]);
    bytes.push_back(data[31:24]);
    bytes.push_back(data[23:16]);
    bytes.push_back(data[15:8]);
    bytes.push_back(data[7:0]);
    append_crc(bytes);
    return bytes;
  endfunction

  function automatic byte_queue_t read_bytes(int address, int tag, int reserved = 0);
    byte_queue_t bytes;
    bytes.push_back(TYPE_READ);
    bytes.push_back(address[7:0]);
    bytes.push_back(tag[7:0]);
    bytes.push_back(reserved[7:0]);
    append_crc(bytes);
    return bytes;
  endfunction

  // --------------------------------------------------------------------------
  // Hidden tail frame
  // --------------------------------------------------------------------------
  // Rewrites the end of a report so that its last tail_length bytes form a
  // valid frame of their own (a write for 8, a read for 6) and the report's
  // CRC still holds. Bytes 60 and 61 absorb the difference, so a deframer
  // that starts inside the report would publish the tail as a frame.
  function automatic void hide_tail_frame(ref byte_queue_t bytes, input byte_queue_t tail);
    int        length;
    int        start;
    bit [15:0] state_before;
    bit [15:0] state_after;
    bit [15:0] target;
    bit [15:0] difference;
    length = bytes.size();
    start = length - tail.size();
    for (int i = 0; i < tail.size(); i++)
      bytes[start + i] = tail[i];
    target = {tail[tail.size() - 2], tail[tail.size() - 1]};

    state_before = 16'hFFFF;
    for (int i = 0; i < 60; i++)
      state_before = crc_step(state_before, bytes[i]);

    state_after = target;
    for (int i = length - 3; i >= 62; i--)
      state_after = crc_unshift(state_after, 8) ^ {bytes[i], 8'h00};

    difference = crc_unshift(state_after, 16) ^ state_before;
    bytes[60] = difference[15:8];
    bytes[61] = difference[7:0];
  endfunction

  // --------------------------------------------------------------------------
  // Coefficients
  // --------------------------------------------------------------------------
  function automatic bit [31:0] polar(real magnitude, real turns);
    int i;
    int q;
    i = int'($floor(magnitude * $cos(2.0 * 3.14159265358979323846 * turns) + 0.5));
    q = int'($floor(magnitude * $sin(2.0 * 3.14159265358979323846 * turns) + 0.5));
    if (i > 32767)
      i = 32767;
    if (q > 32767)
      q = 32767;
    return {i[15:0], q[15:0]};
  endfunction

  function automatic bit [31:0] random_coefficient();
    bit [31:0] value;
    value = $urandom;
    case ($urandom_range(15, 0))
      0: value[31:16] = 16'h8000;
      1: value[15:0] = 16'h7FFF;
      2: value = 32'h0;
      default: ;
    endcase
    return value;
  endfunction

endpackage
