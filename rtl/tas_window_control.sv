// Entry and slot allocation, release of the head track against the global front, and the time-gate holds.
module tas_window_control
  import tas_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,

  // HEAD OF THE TRACK BUFFER
  input  logic head_valid,
  input  logic [TIME_BITS-1:0] head_start,
  input  logic [TIME_BITS-1:0] head_end,
  input  logic second_valid,
  input  logic [TIME_BITS-1:0] second_start,
  output logic release_track,                    // the head leaves the buffer

  // SECTOR REPORTS, REGISTERED AT THE TOP
  input  logic [SECTORS-1:0] close_valid,
  input  logic [SECTORS-1:0][ENTRY_BITS-1:0] close_entry,
  input  logic [SECTORS-1:0][TIME_BITS-1:0] front_time,
  input  logic [SECTORS-1:0] front_valid,
  input  logic [SECTORS-1:0] front_live,
  input  logic [SECTORS-1:0][TIME_BITS-1:0] closing_time,
  input  logic [SECTORS-1:0] closing_valid,

  // LIST STATE
  input  logic slot_freed,
  input  logic oldest_closed,                    // the oldest list is closed in every sector, this cycle's reports too

  // RELEASE
  output logic open_window,                      // the head is written into the window tables
  output logic [ENTRY_BITS-1:0] open_entry,
  output logic [SLOT_BITS-1:0] release_slot,
  output logic [SEQUENCE_BITS-1:0] release_sequence,
  output logic release_late,
  output logic release_retired,

  // TIME GATE AND FRONT, TO THE BROADCAST
  output logic next_load,
  output logic [TIME_BITS-1:0] next_start,
  output logic [SECTORS-1:0] next_hold,
  output logic [TIME_BITS-1:0] closing_front,    // followed by the idle sectors
  output logic closing_front_valid,

  // EVENTS
  output logic evt_track_opened,
  output logic track_released
);

  // GLOBAL FRONT
  logic [TIME_BITS-1:0] global_front;
  logic global_front_valid;
  logic [SECTORS-1:0] front_select;              // the earliest live front, lowest sector on a tie
  logic [TIME_BITS-1:0] front_earliest;
  logic front_earliest_valid;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      front_select[s] = front_live[s];
      for (int t = 0; t < SECTORS; t++) begin
        if (t < s) begin
          front_select[s] = front_select[s] & (~front_live[t] | time_before(front_time[s], front_time[t]));
        end else if (t > s) begin
          front_select[s] = front_select[s] & (~front_live[t] | ~time_before(front_time[t], front_time[s]));
        end
      end
    end
  end

  always_comb begin
    front_earliest = '0;
    for (int s = 0; s < SECTORS; s++) begin
      front_earliest = front_earliest | (front_time[s] & {TIME_BITS{front_select[s]}});
    end
  end

  assign front_earliest_valid = (|front_live) & (&(front_valid | ~front_live));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      global_front <= '0;
      global_front_valid <= 1'b0;
    end else begin
      global_front <= front_earliest;
      global_front_valid <= front_earliest_valid;
    end
  end

  // CLOSING FRONT
  // The earliest closing front of the live sectors. A live sector's closing front can run
  // ahead of its front to an item held at its gate, so an idle sector follows this one: it
  // closes an entry once every live sector's closing front has passed it, and the second
  // hold rule then cannot wait on an idle sector for a window that a held item has closed.
  logic [SECTORS-1:0] closing_select;
  logic [TIME_BITS-1:0] closing_earliest;

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      closing_select[s] = front_live[s];
      for (int t = 0; t < SECTORS; t++) begin
        if (t < s) begin
          closing_select[s] = closing_select[s] & (~front_live[t] | time_before(closing_time[s], closing_time[t]));
        end else if (t > s) begin
          closing_select[s] = closing_select[s] & (~front_live[t] | ~time_before(closing_time[t], closing_time[s]));
        end
      end
    end
  end

  always_comb begin
    closing_earliest = '0;
    for (int s = 0; s < SECTORS; s++) begin
      closing_earliest = closing_earliest | (closing_time[s] & {TIME_BITS{closing_select[s]}});
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      closing_front <= '0;
      closing_front_valid <= 1'b0;
    end else begin
      closing_front <= closing_earliest;
      closing_front_valid <= (|front_live) & (&(closing_valid | ~front_live));
    end
  end

  // HEAD TESTS
  logic [TIME_BITS-1:0] start_lead;
  logic head_retire;
  logic head_late;
  logic head_far;

  assign start_lead = head_start - global_front;
  assign head_retire = global_front_valid & time_before(head_end, global_front);
  assign head_late = global_front_valid & start_lead[TIME_BITS-1];
  assign head_far = global_front_valid & ~start_lead[TIME_BITS-1] & start_lead[TIME_BITS-2];

  // ENTRIES
  // A close report counts in the cycle that it arrives, one cycle before the open bit falls.
  logic [SECTORS-1:0] entry_open [OPEN_WINDOWS];  // per sector, not yet closed
  logic [SECTORS-1:0] entry_held [OPEN_WINDOWS];  // the same, less the close reports of this cycle
  logic [OPEN_WINDOWS-1:0] entry_free;
  logic entry_available;

  always_comb begin
    for (int e = 0; e < OPEN_WINDOWS; e++) begin
      for (int s = 0; s < SECTORS; s++) begin
        entry_held[e][s] = entry_open[e][s] & ~(close_valid[s] & (close_entry[s] == ENTRY_BITS'(e)));
      end
      entry_free[e] = ~|entry_held[e];
    end
  end

  assign entry_available = |entry_free;

  always_comb begin
    open_entry = '0;
    for (int e = OPEN_WINDOWS - 1; e >= 0; e--) begin
      if (entry_free[e]) begin
        open_entry = ENTRY_BITS'(e);
      end
    end
  end

  // SLOTS
  logic [SLOT_BITS:0] slots_used;
  logic slot_available;

  assign slot_available = slots_used != (SLOT_BITS+1)'(SLOTS);

  // RELEASE
  logic retire_track;

  assign retire_track = head_valid & head_retire & slot_available;
  assign open_window = head_valid & ~head_retire & ~head_far & entry_available & slot_available;
  assign release_track = retire_track | open_window;
  assign release_late = head_retire | head_late;
  assign release_retired = head_retire;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      for (int e = 0; e < OPEN_WINDOWS; e++) begin
        entry_open[e] <= '0;
      end
    end else begin
      for (int e = 0; e < OPEN_WINDOWS; e++) begin
        if (open_window && open_entry == ENTRY_BITS'(e)) begin
          entry_open[e] <= '1;
        end else begin
          entry_open[e] <= entry_held[e];
        end
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slots_used <= '0;
    end else if (release_track & ~slot_freed) begin
      slots_used <= slots_used + 1'b1;
    end else if (~release_track & slot_freed) begin
      slots_used <= slots_used - 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      release_slot <= '0;
      release_sequence <= '0;
    end else if (release_track) begin
      release_slot <= release_slot + 1'b1;
      release_sequence <= release_sequence + 1'b1;
    end
  end

  // TIME GATE
  // A head whose entry and slot are free is released in the same cycle, so the first rule
  // is the hold of the release beat, which is set for the next head whenever there is one.
  // In that beat the sector's cover of the window being written holds the same items, and
  // the rules below take over in the next one. They also hold for a head that is to be
  // retired. A head that waits for the 2^18 rule holds every sector but the one whose front
  // is the global front, which keeps moving, so that rule cannot deadlock. A head that waits
  // for an entry while every slot holds an open list meets neither the first nor the third
  // rule, but a sector that runs ahead is still held by the second. The second and third
  // rules both take the close reports of this cycle, so the last report of the oldest list
  // hands a sector from one to the other without a gap. A sector that no rule holds may pass
  // a hit at or after the head's start, and its table then marks the head's window late.
  logic [SECTORS-1:0] sector_ahead;              // closed an entry that another sector holds
  logic [SECTORS-1:0] hold_rule;

  always_comb begin
    sector_ahead = '0;
    for (int e = 0; e < OPEN_WINDOWS; e++) begin
      sector_ahead = sector_ahead | (~entry_held[e] & {SECTORS{|entry_held[e]}});
    end
  end

  always_comb begin
    for (int s = 0; s < SECTORS; s++) begin
      hold_rule[s] = sector_ahead[s] | (~slot_available & oldest_closed);
    end
  end

  assign next_hold = release_track ? {SECTORS{second_valid}}
                                   : ((hold_rule | ({SECTORS{head_far}} & ~front_select)) & {SECTORS{head_valid}});
  assign next_load = release_track ? second_valid : head_valid;
  assign next_start = release_track ? second_start : head_start;

  // EVENTS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evt_track_opened <= 1'b0;
      track_released <= 1'b0;
    end else begin
      evt_track_opened <= open_window;
      track_released <= release_track;
    end
  end

endmodule
