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
  input  logic [LINKS-1:0] evt_link_silent,      // link k has just become silent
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

  logic ahb_reset_n;
  logic core_running;
  logic core_running_synced;
  logic [LINKS-1:0] link_enable;
  logic [15:0] link_timeout;
  logic config_written;
  logic config_current;
  logic control_write;
  logic [1:0] control_bits;
  logic read_waiting;
  logic [7:0] read_word;
  logic read_done;
  logic [31:0] snapshot_data;
  logic clear_counters;
  logic clear_silent;
  logic [7:0] read_address;
  logic [31:0] read_data;

  // AHB RESET
  tas_reset_sync u_ahb_reset_sync (
    .clk(ahb_clk),
    .rst_n_in(ahb_resetn),
    .test_mode(test_mode),
    .rst_n_out(ahb_reset_n)
  );

  // CORE STATE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // Not reset with the AHB side, so that it holds the core state when the AHB side leaves reset
  // (the AHB reset lasts at least four cycles, longer than the two stages).
  tas_sync u_core_running_sync (
    .clk(ahb_clk),
    .rst_n(1'b1),
    .data_in(core_running),
    .data_out(core_running_synced)
  );

  // AHB-LITE SLAVE
  tas_ahb_slave u_ahb_slave (
    .clk(ahb_clk),
    .rst_n(ahb_reset_n),
    .pin_rst_n(ahb_resetn),
    .sel(ahb_sel),
    .addr(ahb_addr),
    .trans(ahb_trans),
    .write(ahb_write),
    .size(ahb_size),
    .wdata(ahb_wdata),
    .ready(ahb_ready),
    .readyout(ahb_readyout),
    .resp(ahb_resp),
    .rdata(ahb_rdata),
    .core_running(core_running_synced),
    .config_current(config_current),
    .link_enable(link_enable),
    .link_timeout(link_timeout),
    .config_written(config_written),
    .control_write(control_write),
    .control_bits(control_bits),
    .read_waiting(read_waiting),
    .read_word(read_word),
    .read_done(read_done),
    .snapshot_data(snapshot_data)
  );

  // CROSSINGS
  tas_config_transfer u_config_transfer (
    .ahb_clk(ahb_clk),
    .ahb_reset_n(ahb_reset_n),
    .core_running(core_running_synced),
    .config_written(config_written),
    .link_enable(link_enable),
    .link_timeout(link_timeout),
    .config_current(config_current),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_link_enable(cfg_link_enable),
    .cfg_link_timeout(cfg_link_timeout)
  );

  tas_command_transfer u_command_transfer (
    .ahb_clk(ahb_clk),
    .ahb_reset_n(ahb_reset_n),
    .core_running(core_running_synced),
    .control_write(control_write),
    .control_bits(control_bits),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .clear_counters(clear_counters),
    .clear_silent(clear_silent)
  );

  tas_snapshot_transfer u_snapshot_transfer (
    .ahb_clk(ahb_clk),
    .ahb_reset_n(ahb_reset_n),
    .core_running(core_running_synced),
    .read_waiting(read_waiting),
    .read_word(read_word),
    .read_done(read_done),
    .snapshot_data(snapshot_data),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .read_address(read_address),
    .read_data(read_data)
  );

  // CORE COUNTERS
  tas_counter_bank u_counter_bank (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear_counters(clear_counters),
    .clear_silent(clear_silent),
    .evt_link_hit(evt_link_hit),
    .evt_link_dropped(evt_link_dropped),
    .evt_link_silent(evt_link_silent),
    .evt_assigned(evt_assigned),
    .evt_unassigned(evt_unassigned),
    .evt_overflow(evt_overflow),
    .evt_marker(evt_marker),
    .evt_track_received(evt_track_received),
    .evt_track_opened(evt_track_opened),
    .evt_track_late(evt_track_late),
    .evt_list_sent(evt_list_sent),
    .evt_photons_sent(evt_photons_sent),
    .track_level(track_level),
    .read_address(read_address),
    .read_data(read_data)
  );

endmodule
