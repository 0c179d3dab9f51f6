// AHB-Lite register port, configuration transfer to the core, and core counters.
module tas_registers
  import tas_pkg::*;
(
  // CORE SIDE
  input  logic core_clk,
  input  logic core_rst_n,                       // already synchronized to core_clk
  input  logic scan_en,
  input  logic test_mode,

  // AHB-LITE
  input  logic ahb_clk,
  input  logic ahb_resetn,                       // raw pin, synchronized inside
  input  logic ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0] ahb_trans,
  input  logic ahb_write,
  input  logic [2:0] ahb_size,
  input  logic [2:0] ahb_burst,
  input  logic [3:0] ahb_prot,
  input  logic [31:0] ahb_wdata,
  input  logic ahb_ready,
  output logic ahb_readyout,
  output logic ahb_resp,
  output logic [31:0] ahb_rdata,

  // CONFIGURATION TO THE CORE
  output logic cfg_valid,                        // the core holds the whole configuration
  output logic [LINKS-1:0] cfg_link_enable,
  output logic [15:0] cfg_link_timeout,

  // CORE EVENTS
  input  logic [LINKS-1:0] evt_link_hit,         // a transfer on link k
  input  logic [LINKS-1:0] evt_link_dropped,     // an item dropped at link k
  input  logic [LINKS-1:0] evt_link_silent,      // link k is silent (level)
  input  logic [SECTORS-1:0] evt_assigned,
  input  logic [SECTORS-1:0] evt_unassigned,
  input  logic [SECTORS-1:0] evt_overflow,
  input  logic [SECTORS-1:0] evt_marker,
  input  logic evt_track_received,
  input  logic evt_track_opened,
  input  logic evt_track_late,
  input  logic evt_list_sent,
  input  logic [1:0] evt_photons_sent,           // photon entries in a beat sent, 0 to 2
  input  logic [10:0] track_level
);

endmodule
