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

  // CORE RESET
  logic core_reset_n;

  tas_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  // SCAN
  // The sectors' chains pass straight through. The top's own chains are stitched after
  // placement, so their outputs are tied low here.
  localparam int SECTOR_CHAINS = SECTORS * SECTOR_SCAN_CHAINS;

  logic [SECTORS-1:0][SECTOR_SCAN_CHAINS-1:0] sector_scan_out;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-SECTOR_CHAINS-1:0] unused_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_out = {{(SCAN_CHAINS - SECTOR_CHAINS){1'b0}}, sector_scan_out};
  assign unused_scan_in = scan_in[SCAN_CHAINS-1:SECTOR_CHAINS];

  // CONFIGURATION
  logic cfg_valid;
  logic [LINKS-1:0] cfg_link_enable;
  logic [15:0] cfg_link_timeout;
  logic sector_cfg_valid;
  logic [LINKS-1:0] sector_link_enable;
  logic [15:0] sector_link_timeout;

  // The copies load only when an input differs from them.
  logic sector_cfg_enable;
  logic sector_cfg_clk;

  assign sector_cfg_enable = (cfg_valid != sector_cfg_valid) | (cfg_link_enable != sector_link_enable)
                           | (cfg_link_timeout != sector_link_timeout) | ~core_reset_n;

  tas_clock_gate u_sector_cfg_gate (
    .clk(core_clk),
    .enable(sector_cfg_enable),
    .scan_en(scan_en),
    .gated_clk(sector_cfg_clk)
  );

  always_ff @(posedge sector_cfg_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sector_cfg_valid <= 1'b0;
      sector_link_enable <= '0;
      sector_link_timeout <= '0;
    end else begin
      sector_cfg_valid <= cfg_valid;
      sector_link_enable <= cfg_link_enable;
      sector_link_timeout <= cfg_link_timeout;
    end
  end

  // SECTOR SIGNALS
  logic [SECTORS-1:0] win_valid;
  logic [SECTORS-1:0][ENTRY_BITS-1:0] win_entry;
  logic [SECTORS-1:0][SLOT_BITS-1:0] win_slot;
  logic [SECTORS-1:0][SEQUENCE_BITS-1:0] win_sequence;
  logic [SECTORS-1:0][TIME_BITS-1:0] win_start;
  logic [SECTORS-1:0][TIME_BITS-1:0] win_end;
  logic [SECTORS-1:0] win_next_valid;
  logic [SECTORS-1:0] win_next_hold;
  logic [SECTORS-1:0][TIME_BITS-1:0] win_next_start;
  logic [SECTORS-1:0] win_front_valid;
  logic [SECTORS-1:0][TIME_BITS-1:0] win_front;
  logic [SECTORS-1:0] sector_close_valid;
  logic [SECTORS-1:0][ENTRY_BITS-1:0] sector_close_entry;
  logic [SECTORS-1:0][SLOT_BITS-1:0] sector_close_slot;
  logic [SECTORS-1:0][COUNT_BITS-1:0] sector_close_count;
  logic [SECTORS-1:0] sector_close_overflow;
  logic [SECTORS-1:0] sector_close_late;
  logic [SECTORS-1:0][TIME_BITS-1:0] sector_front_time;
  logic [SECTORS-1:0] sector_front_valid;
  logic [SECTORS-1:0] sector_front_live;
  logic [SECTORS-1:0][TIME_BITS-1:0] sector_close_front;
  logic [SECTORS-1:0] sector_close_front_valid;
  logic [SECTORS-1:0] rd_valid;
  logic [SECTORS-1:0][SLOT_BITS-1:0] rd_slot;
  logic [SECTORS-1:0][3:0] rd_beat;
  logic [SECTORS-1:0][2*HIT_BITS-1:0] rd_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SECTORS-1:0] rd_data_valid;             // read data come exactly three cycles after the request
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SECTORS-1:0] sector_assigned;
  logic [SECTORS-1:0] sector_unassigned;
  logic [SECTORS-1:0] sector_overflow;
  logic [SECTORS-1:0] sector_marker;
  logic [LINKS-1:0] sector_dropped;
  logic [LINKS-1:0] sector_link_silent;

  // SECTORS
  // Hit links run straight from the west ports into their sector.
  tas_sector u_sector0 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_out(sector_scan_out[0]),
    .hit_data(hit_data[1*LINKS_PER_SECTOR*HIT_BITS-1:0*LINKS_PER_SECTOR*HIT_BITS]),
    .hit_valid(hit_valid[1*LINKS_PER_SECTOR-1:0*LINKS_PER_SECTOR]),
    .hit_ready(hit_ready[1*LINKS_PER_SECTOR-1:0*LINKS_PER_SECTOR]),
    .win_valid(win_valid[0]),
    .win_entry(win_entry[0]),
    .win_slot(win_slot[0]),
    .win_sequence(win_sequence[0]),
    .win_start(win_start[0]),
    .win_end(win_end[0]),
    .win_next_valid(win_next_valid[0]),
    .win_next_hold(win_next_hold[0]),
    .win_next_start(win_next_start[0]),
    .win_front_valid(win_front_valid[0]),
    .win_front(win_front[0]),
    .close_valid(sector_close_valid[0]),
    .close_entry(sector_close_entry[0]),
    .close_slot(sector_close_slot[0]),
    .close_count(sector_close_count[0]),
    .close_overflow(sector_close_overflow[0]),
    .close_late(sector_close_late[0]),
    .front_time(sector_front_time[0]),
    .front_valid(sector_front_valid[0]),
    .front_live(sector_front_live[0]),
    .close_front(sector_close_front[0]),
    .close_front_valid(sector_close_front_valid[0]),
    .rd_valid(rd_valid[0]),
    .rd_slot(rd_slot[0]),
    .rd_beat(rd_beat[0]),
    .rd_data(rd_data[0]),
    .rd_data_valid(rd_data_valid[0]),
    .cfg_valid(sector_cfg_valid),
    .cfg_link_enable(sector_link_enable[1*LINKS_PER_SECTOR-1:0*LINKS_PER_SECTOR]),
    .cfg_link_timeout(sector_link_timeout),
    .evt_assigned(sector_assigned[0]),
    .evt_unassigned(sector_unassigned[0]),
    .evt_overflow(sector_overflow[0]),
    .evt_marker(sector_marker[0]),
    .evt_dropped(sector_dropped[1*LINKS_PER_SECTOR-1:0*LINKS_PER_SECTOR]),
    .evt_link_silent(sector_link_silent[1*LINKS_PER_SECTOR-1:0*LINKS_PER_SECTOR])
  );

  tas_sector u_sector1 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_out(sector_scan_out[1]),
    .hit_data(hit_data[2*LINKS_PER_SECTOR*HIT_BITS-1:1*LINKS_PER_SECTOR*HIT_BITS]),
    .hit_valid(hit_valid[2*LINKS_PER_SECTOR-1:1*LINKS_PER_SECTOR]),
    .hit_ready(hit_ready[2*LINKS_PER_SECTOR-1:1*LINKS_PER_SECTOR]),
    .win_valid(win_valid[1]),
    .win_entry(win_entry[1]),
    .win_slot(win_slot[1]),
    .win_sequence(win_sequence[1]),
    .win_start(win_start[1]),
    .win_end(win_end[1]),
    .win_next_valid(win_next_valid[1]),
    .win_next_hold(win_next_hold[1]),
    .win_next_start(win_next_start[1]),
    .win_front_valid(win_front_valid[1]),
    .win_front(win_front[1]),
    .close_valid(sector_close_valid[1]),
    .close_entry(sector_close_entry[1]),
    .close_slot(sector_close_slot[1]),
    .close_count(sector_close_count[1]),
    .close_overflow(sector_close_overflow[1]),
    .close_late(sector_close_late[1]),
    .front_time(sector_front_time[1]),
    .front_valid(sector_front_valid[1]),
    .front_live(sector_front_live[1]),
    .close_front(sector_close_front[1]),
    .close_front_valid(sector_close_front_valid[1]),
    .rd_valid(rd_valid[1]),
    .rd_slot(rd_slot[1]),
    .rd_beat(rd_beat[1]),
    .rd_data(rd_data[1]),
    .rd_data_valid(rd_data_valid[1]),
    .cfg_valid(sector_cfg_valid),
    .cfg_link_enable(sector_link_enable[2*LINKS_PER_SECTOR-1:1*LINKS_PER_SECTOR]),
    .cfg_link_timeout(sector_link_timeout),
    .evt_assigned(sector_assigned[1]),
    .evt_unassigned(sector_unassigned[1]),
    .evt_overflow(sector_overflow[1]),
    .evt_marker(sector_marker[1]),
    .evt_dropped(sector_dropped[2*LINKS_PER_SECTOR-1:1*LINKS_PER_SECTOR]),
    .evt_link_silent(sector_link_silent[2*LINKS_PER_SECTOR-1:1*LINKS_PER_SECTOR])
  );

  tas_sector u_sector2 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_out(sector_scan_out[2]),
    .hit_data(hit_data[3*LINKS_PER_SECTOR*HIT_BITS-1:2*LINKS_PER_SECTOR*HIT_BITS]),
    .hit_valid(hit_valid[3*LINKS_PER_SECTOR-1:2*LINKS_PER_SECTOR]),
    .hit_ready(hit_ready[3*LINKS_PER_SECTOR-1:2*LINKS_PER_SECTOR]),
    .win_valid(win_valid[2]),
    .win_entry(win_entry[2]),
    .win_slot(win_slot[2]),
    .win_sequence(win_sequence[2]),
    .win_start(win_start[2]),
    .win_end(win_end[2]),
    .win_next_valid(win_next_valid[2]),
    .win_next_hold(win_next_hold[2]),
    .win_next_start(win_next_start[2]),
    .win_front_valid(win_front_valid[2]),
    .win_front(win_front[2]),
    .close_valid(sector_close_valid[2]),
    .close_entry(sector_close_entry[2]),
    .close_slot(sector_close_slot[2]),
    .close_count(sector_close_count[2]),
    .close_overflow(sector_close_overflow[2]),
    .close_late(sector_close_late[2]),
    .front_time(sector_front_time[2]),
    .front_valid(sector_front_valid[2]),
    .front_live(sector_front_live[2]),
    .close_front(sector_close_front[2]),
    .close_front_valid(sector_close_front_valid[2]),
    .rd_valid(rd_valid[2]),
    .rd_slot(rd_slot[2]),
    .rd_beat(rd_beat[2]),
    .rd_data(rd_data[2]),
    .rd_data_valid(rd_data_valid[2]),
    .cfg_valid(sector_cfg_valid),
    .cfg_link_enable(sector_link_enable[3*LINKS_PER_SECTOR-1:2*LINKS_PER_SECTOR]),
    .cfg_link_timeout(sector_link_timeout),
    .evt_assigned(sector_assigned[2]),
    .evt_unassigned(sector_unassigned[2]),
    .evt_overflow(sector_overflow[2]),
    .evt_marker(sector_marker[2]),
    .evt_dropped(sector_dropped[3*LINKS_PER_SECTOR-1:2*LINKS_PER_SECTOR]),
    .evt_link_silent(sector_link_silent[3*LINKS_PER_SECTOR-1:2*LINKS_PER_SECTOR])
  );

  tas_sector u_sector3 (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SECTOR_SCAN_CHAINS +: SECTOR_SCAN_CHAINS]),
    .scan_out(sector_scan_out[3]),
    .hit_data(hit_data[4*LINKS_PER_SECTOR*HIT_BITS-1:3*LINKS_PER_SECTOR*HIT_BITS]),
    .hit_valid(hit_valid[4*LINKS_PER_SECTOR-1:3*LINKS_PER_SECTOR]),
    .hit_ready(hit_ready[4*LINKS_PER_SECTOR-1:3*LINKS_PER_SECTOR]),
    .win_valid(win_valid[3]),
    .win_entry(win_entry[3]),
    .win_slot(win_slot[3]),
    .win_sequence(win_sequence[3]),
    .win_start(win_start[3]),
    .win_end(win_end[3]),
    .win_next_valid(win_next_valid[3]),
    .win_next_hold(win_next_hold[3]),
    .win_next_start(win_next_start[3]),
    .win_front_valid(win_front_valid[3]),
    .win_front(win_front[3]),
    .close_valid(sector_close_valid[3]),
    .close_entry(sector_close_entry[3]),
    .close_slot(sector_close_slot[3]),
    .close_count(sector_close_count[3]),
    .close_overflow(sector_close_overflow[3]),
    .close_late(sector_close_late[3]),
    .front_time(sector_front_time[3]),
    .front_valid(sector_front_valid[3]),
    .front_live(sector_front_live[3]),
    .close_front(sector_close_front[3]),
    .close_front_valid(sector_close_front_valid[3]),
    .rd_valid(rd_valid[3]),
    .rd_slot(rd_slot[3]),
    .rd_beat(rd_beat[3]),
    .rd_data(rd_data[3]),
    .rd_data_valid(rd_data_valid[3]),
    .cfg_valid(sector_cfg_valid),
    .cfg_link_enable(sector_link_enable[4*LINKS_PER_SECTOR-1:3*LINKS_PER_SECTOR]),
    .cfg_link_timeout(sector_link_timeout),
    .evt_assigned(sector_assigned[3]),
    .evt_unassigned(sector_unassigned[3]),
    .evt_overflow(sector_overflow[3]),
    .evt_marker(sector_marker[3]),
    .evt_dropped(sector_dropped[4*LINKS_PER_SECTOR-1:3*LINKS_PER_SECTOR]),
    .evt_link_silent(sector_link_silent[4*LINKS_PER_SECTOR-1:3*LINKS_PER_SECTOR])
  );

  // SECTOR REPORT REGISTERS
  logic [SECTORS-1:0] close_valid;
  logic [SECTORS-1:0][ENTRY_BITS-1:0] close_entry;
  logic [SECTORS-1:0][SLOT_BITS-1:0] close_slot;
  logic [SECTORS-1:0][COUNT_BITS-1:0] close_count;
  logic [SECTORS-1:0] close_overflow;
  logic [SECTORS-1:0] close_late;
  logic [SECTORS-1:0][TIME_BITS-1:0] front_time;
  logic [SECTORS-1:0] front_valid;
  logic [SECTORS-1:0] front_live;
  logic [SECTORS-1:0][TIME_BITS-1:0] close_front;
  logic [SECTORS-1:0] close_front_valid;
  logic [SECTORS-1:0] evt_assigned;
  logic [SECTORS-1:0] evt_unassigned;
  logic [SECTORS-1:0] evt_overflow;
  logic [SECTORS-1:0] evt_marker;
  logic [LINKS-1:0] evt_link_dropped;
  logic [LINKS-1:0] evt_link_silent;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      close_valid <= '0;
      close_entry <= '0;
      close_slot <= '0;
      close_count <= '0;
      close_overflow <= '0;
      close_late <= '0;
      front_time <= '0;
      front_valid <= '0;
      front_live <= '0;
      close_front <= '0;
      close_front_valid <= '0;
      evt_assigned <= '0;
      evt_unassigned <= '0;
      evt_overflow <= '0;
      evt_marker <= '0;
    end else begin
      close_valid <= sector_close_valid;
      close_entry <= sector_close_entry;
      close_slot <= sector_close_slot;
      close_count <= sector_close_count;
      close_overflow <= sector_close_overflow;
      close_late <= sector_close_late;
      front_time <= sector_front_time;
      front_valid <= sector_front_valid;
      front_live <= sector_front_live;
      close_front <= sector_close_front;
      close_front_valid <= sector_close_front_valid;
      evt_assigned <= sector_assigned;
      evt_unassigned <= sector_unassigned;
      evt_overflow <= sector_overflow;
      evt_marker <= sector_marker;
    end
  end

  // Link drops and silences are rare strobes: their registers load while one is set at the
  // input or still held.
  logic link_event_enable;
  logic link_event_clk;

  assign link_event_enable = (|sector_dropped) | (|sector_link_silent) | (|evt_link_dropped) | (|evt_link_silent)
                           | ~core_reset_n;

  tas_clock_gate u_link_event_gate (
    .clk(core_clk),
    .enable(link_event_enable),
    .scan_en(scan_en),
    .gated_clk(link_event_clk)
  );

  always_ff @(posedge link_event_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      evt_link_dropped <= '0;
      evt_link_silent <= '0;
    end else begin
      evt_link_dropped <= sector_dropped;
      evt_link_silent <= sector_link_silent;
    end
  end

  // TRACK INPUT AND BUFFER
  logic track_valid;
  logic [63:0] track_data;
  logic [10:0] track_level;
  logic track_released;
  logic release_track;
  logic head_valid;
  logic [63:0] head_track;
  logic second_valid;
  logic [TIME_BITS-1:0] second_start;

  tas_track_in u_track_in (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .cfg_valid(cfg_valid),
    .track_released(track_released),
    .track_valid(track_valid),
    .track_data(track_data),
    .track_level(track_level)
  );

  tas_track_buffer u_track_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .write_valid(track_valid),
    .write_data(track_data),
    .pop(release_track),
    .head_valid(head_valid),
    .head_track(head_track),
    .second_valid(second_valid),
    .second_start(second_start)
  );

  // WINDOW CONTROL
  logic slot_freed;
  logic oldest_closed;
  logic open_window;
  logic [ENTRY_BITS-1:0] open_entry;
  logic [SLOT_BITS-1:0] release_slot;
  logic [SEQUENCE_BITS-1:0] release_sequence;
  logic release_late;
  logic release_retired;
  logic next_load;
  logic [TIME_BITS-1:0] next_start;
  logic [SECTORS-1:0] next_hold;
  logic [TIME_BITS-1:0] closing_front;
  logic closing_front_valid;
  logic evt_track_opened;
  logic evt_track_late;

  tas_window_control u_window_control (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .head_valid(head_valid),
    .head_start(head_track[39:20]),
    .head_end(head_track[19:0]),
    .second_valid(second_valid),
    .second_start(second_start),
    .release_track(release_track),
    .close_valid(close_valid),
    .close_entry(close_entry),
    .front_time(front_time),
    .front_valid(front_valid),
    .front_live(front_live),
    .closing_time(close_front),
    .closing_valid(close_front_valid),
    .slot_freed(slot_freed),
    .oldest_closed(oldest_closed),
    .open_window(open_window),
    .open_entry(open_entry),
    .release_slot(release_slot),
    .release_sequence(release_sequence),
    .release_late(release_late),
    .release_retired(release_retired),
    .next_load(next_load),
    .next_start(next_start),
    .next_hold(next_hold),
    .closing_front(closing_front),
    .closing_front_valid(closing_front_valid),
    .evt_track_opened(evt_track_opened),
    .track_released(track_released)
  );

  tas_broadcast u_broadcast (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .open_window(open_window),
    .open_entry(open_entry),
    .open_slot(release_slot),
    .open_sequence(release_sequence),
    .open_start(head_track[39:20]),
    .open_end(head_track[19:0]),
    .next_load(next_load),
    .next_start(next_start),
    .next_hold(next_hold),
    .front(closing_front),
    .front_valid(closing_front_valid),
    .win_valid(win_valid),
    .win_entry(win_entry),
    .win_slot(win_slot),
    .win_sequence(win_sequence),
    .win_start(win_start),
    .win_end(win_end),
    .win_next_valid(win_next_valid),
    .win_next_hold(win_next_hold),
    .win_next_start(win_next_start),
    .win_front_valid(win_front_valid),
    .win_front(win_front)
  );

  // LIST ASSEMBLY AND OUTPUT
  logic beat_read;
  logic list_write_valid;
  logic [63:0] list_write_data;
  logic evt_list_sent;
  logic [1:0] evt_photons_sent;

  tas_list_assembly u_list_assembly (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .allocate(release_track),
    .allocate_slot(release_slot),
    .allocate_tag(head_track[63:48]),
    .allocate_bar(head_track[47:40]),
    .allocate_start(head_track[39:20]),
    .allocate_late(release_late),
    .allocate_retired(release_retired),
    .close_valid(close_valid),
    .close_slot(close_slot),
    .close_count(close_count),
    .close_overflow(close_overflow),
    .close_late(close_late),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .rd_beat(rd_beat),
    .rd_data(rd_data),
    .slot_freed(slot_freed),
    .oldest_closed(oldest_closed),
    .evt_track_late(evt_track_late),
    .beat_read(beat_read),
    .write_valid(list_write_valid),
    .write_data(list_write_data)
  );

  tas_output_buffer u_output_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .write_valid(list_write_valid),
    .write_data(list_write_data),
    .beat_read(beat_read),
    .pho_data(pho_data),
    .pho_valid(pho_valid),
    .pho_ready(pho_ready),
    .pho_last(pho_last),
    .evt_list_sent(evt_list_sent),
    .evt_photons_sent(evt_photons_sent)
  );

  // REGISTERS
  logic [LINKS-1:0] link_hit;

  assign link_hit = hit_valid & hit_ready;

  tas_registers u_registers (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .ahb_clk(ahb_clk),
    .ahb_resetn(ahb_resetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata),
    .cfg_valid(cfg_valid),
    .cfg_link_enable(cfg_link_enable),
    .cfg_link_timeout(cfg_link_timeout),
    .evt_link_hit(link_hit),
    .evt_link_dropped(evt_link_dropped),
    .evt_link_silent(evt_link_silent),
    .evt_assigned(evt_assigned),
    .evt_unassigned(evt_unassigned),
    .evt_overflow(evt_overflow),
    .evt_marker(evt_marker),
    .evt_track_received(track_valid),
    .evt_track_opened(evt_track_opened),
    .evt_track_late(evt_track_late),
    .evt_list_sent(evt_list_sent),
    .evt_photons_sent(evt_photons_sent),
    .track_level(track_level)
  );

  // SETTLING
  // The sectors' settling counts take one register here for a close report and one in the
  // broadcast for the answer.
  // verilator lint_off SYNCASYNCNET
  a_return_report: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    close_valid == $past(sector_close_valid));

  a_return_answer: assert property (@(posedge core_clk) disable iff (!core_reset_n)
    win_valid == {SECTORS{$past(open_window)}} && win_next_valid == {SECTORS{$past(next_load)}}
    && win_next_hold == $past(next_hold));
  // verilator lint_on SYNCASYNCNET

endmodule
