// Track input register, with a ready that counts every track held in the track buffer.
module tas_track_in
  import tas_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // TRACK PORT
  input  logic [63:0] trk_data,
  input  logic trk_valid,
  output logic trk_ready,

  input  logic cfg_valid,
  input  logic track_released,                   // a track left the buffer, one cycle late

  // TO THE TRACK BUFFER
  output logic track_valid,
  output logic [63:0] track_data,

  output logic [10:0] track_level                // tracks taken and not yet released
);

  logic accept;
  logic level_full;
  logic level_almost_full;
  logic full_next;
  logic data_clk;

  assign accept = trk_valid & trk_ready;

  // LEVEL
  // The level counts a track from its transfer on, so the buffer behind this register
  // never refuses a write and trk_ready falls exactly when 1,024 tracks are held.
  assign level_full = track_level == 11'(TRACK_DEPTH);
  assign level_almost_full = track_level == 11'(TRACK_DEPTH - 1);
  assign full_next = ~track_released & (level_full | (level_almost_full & accept));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_level <= '0;
    end else if (accept & ~track_released) begin
      track_level <= track_level + 11'd1;
    end else if (~accept & track_released) begin
      track_level <= track_level - 11'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trk_ready <= 1'b0;
      track_valid <= 1'b0;
    end else begin
      trk_ready <= cfg_valid & ~full_next;
      track_valid <= accept;
    end
  end

  // INPUT REGISTER
  tas_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(accept),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      track_data <= '0;
    end else begin
      track_data <= trk_data;
    end
  end

endmodule
