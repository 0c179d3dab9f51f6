// Sector partition: eight hit links merged, matched to open windows and stored.
module tas_sector
  import tas_pkg::*;
(
  // CLOCK, RESET, TEST
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SECTOR_SCAN_CHAINS-1:0] scan_in,
  output logic [SECTOR_SCAN_CHAINS-1:0] scan_out,

  // HIT LINKS
  input  logic [LINKS_PER_SECTOR*HIT_BITS-1:0] hit_data,
  input  logic [LINKS_PER_SECTOR-1:0] hit_valid,
  output logic [LINKS_PER_SECTOR-1:0] hit_ready,

  // WINDOW BROADCAST
  input  logic win_valid,
  input  logic [ENTRY_BITS-1:0] win_entry,
  input  logic [SLOT_BITS-1:0] win_slot,
  input  logic [SEQUENCE_BITS-1:0] win_sequence,
  input  logic [TIME_BITS-1:0] win_start,
  input  logic [TIME_BITS-1:0] win_end,
  input  logic win_next_hold,
  input  logic [TIME_BITS-1:0] win_next_start,
  input  logic win_front_valid,
  input  logic [TIME_BITS-1:0] win_front,

  // CLOSE REPORTS AND TIME FRONT
  output logic close_valid,
  output logic [ENTRY_BITS-1:0] close_entry,
  output logic [SLOT_BITS-1:0] close_slot,
  output logic [COUNT_BITS-1:0] close_count,
  output logic close_overflow,
  output logic [TIME_BITS-1:0] front_time,
  output logic front_valid,
  output logic front_live,

  // LIST READS
  input  logic rd_valid,
  input  logic [SLOT_BITS-1:0] rd_slot,
  input  logic [3:0] rd_beat,
  output logic [2*HIT_BITS-1:0] rd_data,
  output logic rd_data_valid,

  // CONFIGURATION
  input  logic cfg_valid,
  input  logic [LINKS_PER_SECTOR-1:0] cfg_link_enable,
  input  logic [15:0] cfg_link_timeout,

  // EVENTS
  output logic evt_assigned,
  output logic evt_unassigned,
  output logic evt_overflow,
  output logic evt_marker,
  output logic [LINKS_PER_SECTOR-1:0] evt_dropped,
  output logic [LINKS_PER_SECTOR-1:0] evt_link_silent
);

endmodule
