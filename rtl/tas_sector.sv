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

  // RESET
  logic rst_n;

  tas_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // SCAN
  // Chains are stitched in the layout, so the scan ports have no logic here.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // INPUT REGISTERS
  logic win_valid_q;
  logic [ENTRY_BITS-1:0] win_entry_q;
  logic [SLOT_BITS-1:0] win_slot_q;
  logic [SEQUENCE_BITS-1:0] win_sequence_q;
  time_t win_start_q;
  time_t win_end_q;
  logic win_next_hold_q;
  time_t win_next_start_q;
  logic win_front_valid_q;
  time_t win_front_q;
  logic cfg_valid_q;
  logic [LINKS_PER_SECTOR-1:0] cfg_link_enable_q;
  logic [15:0] cfg_link_timeout_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid_q <= 1'b0;
      win_next_hold_q <= 1'b0;
      win_front_valid_q <= 1'b0;
      win_front_q <= '0;
      cfg_valid_q <= 1'b0;
      cfg_link_enable_q <= '0;
      cfg_link_timeout_q <= '0;
    end else begin
      win_valid_q <= win_valid;
      win_next_hold_q <= win_next_hold;
      win_front_valid_q <= win_front_valid;
      win_front_q <= win_front;
      cfg_valid_q <= cfg_valid;
      cfg_link_enable_q <= cfg_link_enable;
      cfg_link_timeout_q <= cfg_link_timeout;
    end
  end

  always_ff @(posedge core_clk) begin
    win_entry_q <= win_entry;
    win_slot_q <= win_slot;
    win_sequence_q <= win_sequence;
    win_start_q <= win_start;
    win_end_q <= win_end;
    win_next_start_q <= win_next_start;
  end

  // LINKS
  time_t merge_front;
  logic merge_front_valid;
  logic [LINKS_PER_SECTOR-1:0] link_valid;
  logic [LINKS_PER_SECTOR-1:0] link_empty;
  logic [LINKS_PER_SECTOR*HIT_BITS-1:0] link_data;
  logic [LINKS_PER_SECTOR-1:0] link_pop;
  logic [LINKS_PER_SECTOR-1:0] link_live;

  for (genvar k = 0; k < LINKS_PER_SECTOR; k++) begin : g_link
    tas_skid u_skid (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .hit_data(hit_data[k*HIT_BITS +: HIT_BITS]),
      .hit_valid(hit_valid[k]),
      .hit_ready(hit_ready[k]),
      .cfg_valid(cfg_valid_q),
      .link_enable(cfg_link_enable_q[k]),
      .link_timeout(cfg_link_timeout_q),
      .merge_front(merge_front),
      .merge_front_valid(merge_front_valid),
      .head_valid(link_valid[k]),
      .head_empty(link_empty[k]),
      .head_data(link_data[k*HIT_BITS +: HIT_BITS]),
      .head_pop(link_pop[k]),
      .live(link_live[k]),
      .went_silent(evt_link_silent[k]),
      .dropped(evt_dropped[k])
    );
  end

  // MERGE TREE
  logic root_valid;
  logic root_empty;
  logic [HIT_BITS-1:0] root_data;
  logic root_pop;

  tas_merge_tree u_merge_tree (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_empty(link_empty),
    .link_data(link_data),
    .link_pop(link_pop),
    .root_valid(root_valid),
    .root_empty(root_empty),
    .root_data(root_data),
    .root_pop(root_pop)
  );

  // TIME GATE
  tas_time_gate u_time_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .item_valid(root_valid),
    .item_time(root_data[TIME_BITS-1:0]),
    .pass(root_pop),
    .next_hold(win_next_hold_q),
    .next_start(win_next_start_q),
    .write_valid(win_valid_q),
    .write_start(win_start_q),
    .idle(~front_live),
    .global_front_valid(win_front_valid_q),
    .global_front(win_front_q),
    .merge_front(merge_front),
    .merge_front_valid(merge_front_valid)
  );

  // WINDOW TABLE
  logic [OPEN_WINDOWS-1:0] entry_valid;
  logic [SLOT_BITS-1:0] entry_slot [OPEN_WINDOWS];
  logic [SEQUENCE_BITS-1:0] entry_sequence [OPEN_WINDOWS];
  time_t entry_end [OPEN_WINDOWS];
  time_t entry_width [OPEN_WINDOWS];
  time_t entry_center [OPEN_WINDOWS];
  logic [OPEN_WINDOWS-1:0] entry_close;

  tas_window_table u_window_table (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(win_valid_q),
    .write_entry(win_entry_q),
    .write_slot(win_slot_q),
    .write_sequence(win_sequence_q),
    .write_start(win_start_q),
    .write_end(win_end_q),
    .close(entry_close),
    .entry_valid(entry_valid),
    .entry_slot(entry_slot),
    .entry_sequence(entry_sequence),
    .entry_end(entry_end),
    .entry_width(entry_width),
    .entry_center(entry_center)
  );

  // MATCHER
  logic item_valid;
  logic [HIT_BITS-1:0] item_data;
  logic item_marker;
  logic item_match;
  logic [SLOT_BITS-1:0] item_slot;
  logic matcher_busy;

  tas_matcher u_matcher (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(root_pop),
    .in_data(root_data),
    .entry_valid(entry_valid),
    .entry_slot(entry_slot),
    .entry_sequence(entry_sequence),
    .entry_end(entry_end),
    .entry_width(entry_width),
    .entry_center(entry_center),
    .out_valid(item_valid),
    .out_data(item_data),
    .out_marker(item_marker),
    .out_match(item_match),
    .out_slot(item_slot),
    .busy(matcher_busy)
  );

  // PHOTON STORE
  logic [COUNT_BITS-1:0] slot_count [SLOTS];
  logic [SLOTS-1:0] slot_overflow;

  tas_photon_store u_photon_store (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .item_valid(item_valid),
    .item_data(item_data),
    .item_marker(item_marker),
    .item_match(item_match),
    .item_slot(item_slot),
    .clear_valid(win_valid_q),
    .clear_slot(win_slot_q),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .rd_beat(rd_beat),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .slot_count(slot_count),
    .slot_overflow(slot_overflow),
    .evt_assigned(evt_assigned),
    .evt_unassigned(evt_unassigned),
    .evt_overflow(evt_overflow),
    .evt_marker(evt_marker)
  );

  // CLOSE AND FRONT
  logic idle_next;

  assign idle_next = root_empty & ~matcher_busy;

  tas_close u_close (
    .clk(core_clk),
    .rst_n(rst_n),
    .entry_valid(entry_valid),
    .entry_slot(entry_slot),
    .entry_end(entry_end),
    .write_valid(win_valid_q),
    .write_entry(win_entry_q),
    .close(entry_close),
    .item_valid(item_valid),
    .item_time(item_data[TIME_BITS-1:0]),
    .slot_count(slot_count),
    .slot_overflow(slot_overflow),
    .idle_next(idle_next),
    .global_front_valid(win_front_valid_q),
    .global_front(win_front_q),
    .close_valid(close_valid),
    .close_entry(close_entry),
    .close_slot(close_slot),
    .close_count(close_count),
    .close_overflow(close_overflow),
    .front_time(front_time),
    .front_valid(front_valid),
    .front_live(front_live)
  );

`ifndef SYNTHESIS
  // LATENCY BOUND
  // One hit at a time is followed from its port transfer to its SRAM write edge. The bound
  // holds for a hit that never waits: its own skid is empty, every other link is left out of
  // the merge or holds a later item, the tree holds only later items, and the gate holds
  // nothing while the hit is on its way.
  logic probe_armed;
  logic [HIT_BITS-1:0] probe_hit;
  logic [4:0] probe_age;
  logic [LINKS_PER_SECTOR-1:0] probe_start;
  logic probe_done;

  always_comb begin
    for (int k = 0; k < LINKS_PER_SECTOR; k++) begin
      automatic time_t hit_time = hit_data[k*HIT_BITS +: TIME_BITS];
      probe_start[k] = hit_valid[k] & hit_ready[k] & link_live[k] & ~link_valid[k] & (hit_data[k*HIT_BITS+TIME_BITS +: PIXEL_BITS] != MARKER_PIXEL);
      for (int j = 0; j < LINKS_PER_SECTOR; j++) begin
        automatic time_t head_time = link_data[j*HIT_BITS +: TIME_BITS];
        if (j != k) begin
          probe_start[k] &= link_empty[j] | (link_valid[j] & (time_before(hit_time, head_time) | (j > k && hit_time == head_time)));
        end
      end
      for (int n = 1; n < LINKS_PER_SECTOR; n++) begin
        probe_start[k] &= ~u_merge_tree.node_valid[n] | time_before(hit_time, u_merge_tree.node_data[n][TIME_BITS-1:0]);
      end
    end
  end

  assign probe_done = (evt_assigned | evt_unassigned | evt_overflow) & (u_photon_store.write_data == probe_hit);

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_armed <= 1'b0;
      probe_hit <= '0;
      probe_age <= '0;
    end else if (probe_armed) begin
      probe_armed <= ~probe_done & ~(root_valid & ~root_pop);
      probe_age <= probe_age + 5'd1;
    end else if (|probe_start) begin
      probe_armed <= 1'b1;
      probe_age <= 5'd1;
      for (int k = LINKS_PER_SECTOR - 1; k >= 0; k--) begin
        if (probe_start[k]) begin
          probe_hit <= hit_data[k*HIT_BITS +: HIT_BITS];
        end
      end
    end
  end

  // verilator lint_off SYNCASYNCNET
  a_latency: assert property (@(posedge core_clk) disable iff (!core_rst_n) probe_armed |-> probe_age <= 5'd10);
  // verilator lint_on SYNCASYNCNET
`endif

endmodule
