// Track-association sorter: four sector partitions, track buffer, list assembly and registers.
module tas_top
  import tas_pkg::*;
(
  // CLOCK, RESET, TEST
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // HIT LINKS
  input  logic [LINKS*HIT_BITS-1:0] hit_data,
  input  logic [LINKS-1:0] hit_valid,
  output logic [LINKS-1:0] hit_ready,

  // TRACK INPUT
  input  logic [63:0] trk_data,
  input  logic trk_valid,
  output logic trk_ready,

  // PHOTON OUTPUT
  output logic [63:0] pho_data,
  output logic pho_valid,
  input  logic pho_ready,
  output logic pho_last,

  // AHB-LITE REGISTER PORT
  input  logic ahb_clk,
  input  logic ahb_resetn,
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
  output logic [31:0] ahb_rdata
);

endmodule
