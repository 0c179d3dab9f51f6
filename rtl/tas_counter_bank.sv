// Core-domain event counters, sticky link status and the read select for snapshots.
module tas_counter_bank
  import tas_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // COMMANDS
  input  logic clear_counters,
  input  logic clear_silent,

  // EVENTS
  input  logic [LINKS-1:0] evt_link_hit,
  input  logic [LINKS-1:0] evt_link_dropped,
  input  logic [LINKS-1:0] evt_link_silent,
  input  logic [SECTORS-1:0] evt_assigned,
  input  logic [SECTORS-1:0] evt_unassigned,
  input  logic [SECTORS-1:0] evt_overflow,
  input  logic [SECTORS-1:0] evt_marker,
  input  logic evt_track_received,
  input  logic evt_track_opened,
  input  logic evt_track_late,
  input  logic evt_list_sent,
  input  logic [1:0] evt_photons_sent,
  input  logic [10:0] track_level,

  // SNAPSHOT READ
  input  logic [7:0] read_address,               // word address
  output logic [31:0] read_data
);

  // REGISTER MAP (word addresses)
  localparam logic [7:0] LINK_SILENT_WORD = 8'h05;
  localparam logic [7:0] TRACK_LEVEL_WORD = 8'h06;
  localparam logic [7:0] LINK_HITS_WORD = 8'h40;
  localparam logic [7:0] SECTOR_WORD = 8'h60;    // 8 words a sector
  localparam logic [7:0] TRACK_WORD = 8'h80;

  localparam int SECTOR_COUNTERS = 5;            // assigned, unassigned, overflow, markers, dropped
  localparam int TRACK_COUNTERS = 5;             // received, opened, late, lists, photons

  logic [LINKS-1:0] link_hit;
  logic [LINKS-1:0] link_dropped;
  logic [LINKS-1:0] link_silent;
  logic [SECTORS-1:0] assigned;
  logic [SECTORS-1:0] unassigned;
  logic [SECTORS-1:0] overflow;
  logic [SECTORS-1:0] marker;
  logic track_received;
  logic track_opened;
  logic track_late;
  logic list_sent;
  logic [1:0] photons_sent;
  logic [10:0] level;

  logic [31:0] link_hits [LINKS];
  logic [31:0] sector_count [SECTORS][SECTOR_COUNTERS];
  logic [31:0] track_count [TRACK_COUNTERS];
  logic [LINKS-1:0] silent;
  logic silent_clk;

  // EVENT REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_hit <= '0;
      assigned <= '0;
      unassigned <= '0;
      overflow <= '0;
      marker <= '0;
      track_received <= 1'b0;
      track_opened <= 1'b0;
      track_late <= 1'b0;
      list_sent <= 1'b0;
      photons_sent <= '0;
      level <= '0;
    end else begin
      link_hit <= evt_link_hit;
      assigned <= evt_assigned;
      unassigned <= evt_unassigned;
      overflow <= evt_overflow;
      marker <= evt_marker;
      track_received <= evt_track_received;
      track_opened <= evt_track_opened;
      track_late <= evt_track_late;
      list_sent <= evt_list_sent;
      photons_sent <= evt_photons_sent;
      level <= track_level;
    end
  end

  // Link drops and silences are rare: their registers load while one is set at the input
  // or still held.
  logic link_event_enable;
  logic link_event_clk;

  assign link_event_enable = (|evt_link_dropped) | (|evt_link_silent) | (|link_dropped) | (|link_silent)
                           | ~core_rst_n;

  tas_clock_gate u_link_event_gate (
    .clk(core_clk),
    .enable(link_event_enable),
    .scan_en(scan_en),
    .gated_clk(link_event_clk)
  );

  always_ff @(posedge link_event_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_dropped <= '0;
      link_silent <= '0;
    end else begin
      link_dropped <= evt_link_dropped;
      link_silent <= evt_link_silent;
    end
  end

  // LINK COUNTERS
  for (genvar link = 0; link < LINKS; link++) begin : g_link
    tas_event_counter #(
      .STEP_BITS(1)
    ) u_hits (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .clear(clear_counters),
      .step(link_hit[link]),
      .count(link_hits[link])
    );
  end

  // SECTOR COUNTERS
  for (genvar sector = 0; sector < SECTORS; sector++) begin : g_sector
    logic [3:0] dropped_step;

    always_comb begin
      dropped_step = '0;
      for (int link = 0; link < LINKS_PER_SECTOR; link++) begin
        dropped_step = dropped_step + 4'(link_dropped[sector * LINKS_PER_SECTOR + link]);
      end
    end

    tas_event_counter #(
      .STEP_BITS(1)
    ) u_assigned (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .clear(clear_counters),
      .step(assigned[sector]),
      .count(sector_count[sector][0])
    );

    tas_event_counter #(
      .STEP_BITS(1)
    ) u_unassigned (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .clear(clear_counters),
      .step(unassigned[sector]),
      .count(sector_count[sector][1])
    );

    tas_event_counter #(
      .STEP_BITS(1)
    ) u_overflow (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .clear(clear_counters),
      .step(overflow[sector]),
      .count(sector_count[sector][2])
    );

    tas_event_counter #(
      .STEP_BITS(1)
    ) u_markers (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .clear(clear_counters),
      .step(marker[sector]),
      .count(sector_count[sector][3])
    );

    tas_event_counter #(
      .STEP_BITS(4)
    ) u_dropped (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .clear(clear_counters),
      .step(dropped_step),
      .count(sector_count[sector][4])
    );
  end

  // TRACK AND LIST COUNTERS
  tas_event_counter #(
    .STEP_BITS(1)
  ) u_tracks_received (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear_counters),
    .step(track_received),
    .count(track_count[0])
  );

  tas_event_counter #(
    .STEP_BITS(1)
  ) u_tracks_opened (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear_counters),
    .step(track_opened),
    .count(track_count[1])
  );

  tas_event_counter #(
    .STEP_BITS(1)
  ) u_tracks_late (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear_counters),
    .step(track_late),
    .count(track_count[2])
  );

  tas_event_counter #(
    .STEP_BITS(1)
  ) u_lists_sent (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear_counters),
    .step(list_sent),
    .count(track_count[3])
  );

  tas_event_counter #(
    .STEP_BITS(2)
  ) u_photons_sent (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .clear(clear_counters),
    .step(photons_sent),
    .count(track_count[4])
  );

  // STICKY SILENT BITS
  tas_clock_gate u_silent_gate (
    .clk(core_clk),
    .enable(clear_silent | (|(link_silent & ~silent))),
    .scan_en(scan_en),
    .gated_clk(silent_clk)
  );

  always_ff @(posedge silent_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      silent <= '0;
    end else if (clear_silent) begin
      silent <= '0;
    end else begin
      silent <= silent | link_silent;
    end
  end

  // TRACK-BUFFER FULL FLAG
  // The level never exceeds the buffer's 1,024 tracks, so its bit 10 is set exactly while
  // the buffer is full. A full buffer in the cycle of a clear sets the flag all the same.
  logic full_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      full_seen <= 1'b0;
    end else begin
      full_seen <= track_level[10] | (full_seen & ~clear_counters);
    end
  end

  // LINK COUNTER SELECT
  // The link counters sit in the strip by the hit ports, so their select is registered there
  // and only one word crosses the die. The snapshot waits a cycle for it.
  logic [31:0] link_word;
  logic [31:0] link_select;

  always_comb begin
    link_word = '0;
    for (int link = 0; link < LINKS; link++) begin
      if (read_address == LINK_HITS_WORD + 8'(link)) begin
        link_word = link_word | link_hits[link];
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_select <= '0;
    end else begin
      link_select <= link_word;
    end
  end

  // READ SELECT
  always_comb begin
    read_data = link_select;
    for (int sector = 0; sector < SECTORS; sector++) begin
      for (int kind = 0; kind < SECTOR_COUNTERS; kind++) begin
        if (read_address == SECTOR_WORD + 8'(8 * sector + kind)) begin
          read_data = read_data | sector_count[sector][kind];
        end
      end
    end
    for (int kind = 0; kind < TRACK_COUNTERS; kind++) begin
      if (read_address == TRACK_WORD + 8'(kind)) begin
        read_data = read_data | track_count[kind];
      end
    end
    if (read_address == LINK_SILENT_WORD) begin
      read_data = read_data | silent;
    end
    if (read_address == TRACK_LEVEL_WORD) begin
      read_data = read_data | {full_seen, 20'd0, level};
    end
  end

endmodule
