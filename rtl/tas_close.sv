// Close reports and the sector front.
module tas_close
  import tas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // WINDOW TABLE
  input  logic [OPEN_WINDOWS-1:0] entry_valid,
  input  logic [SLOT_BITS-1:0] entry_slot [OPEN_WINDOWS],
  input  time_t entry_end [OPEN_WINDOWS],
  input  logic write_valid,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [OPEN_WINDOWS-1:0] entry_late,
  output logic [OPEN_WINDOWS-1:0] close,

  // STORE
  input  logic item_valid,                       // an item leaves the store stage
  input  time_t item_time,
  input  logic [COUNT_BITS-1:0] slot_count [SLOTS],
  input  logic [SLOTS-1:0] slot_overflow,

  // TIME GATE
  input  logic held_valid,                       // an item waits at the gate with none behind it
  input  time_t held_time,

  // IDLE, AND THE LIVE SECTORS' EARLIEST CLOSING FRONT
  input  logic idle_next,                        // no live link and nothing in flight
  input  logic global_front_valid,
  input  time_t global_front,

  // OUTPUTS
  output logic close_valid,
  output logic [ENTRY_BITS-1:0] close_entry,
  output logic [SLOT_BITS-1:0] close_slot,
  output logic [COUNT_BITS-1:0] close_count,
  output logic close_overflow,
  output logic close_late,
  output time_t front_time,
  output logic front_valid,
  output logic front_live,
  output time_t closing_time,
  output logic closing_valid
);

  // FRONT
  logic idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_time <= '0;
      front_valid <= 1'b0;
      front_live <= 1'b1;
    end else begin
      front_live <= ~idle_next;
      if (item_valid) begin
        front_time <= item_time;
        front_valid <= 1'b1;
      end else if (idle) begin
        front_time <= global_front;
        front_valid <= global_front_valid;
      end
    end
  end

  assign idle = ~front_live;

  // CLOSING FRONT
  // Windows close on a front of their own. An item that waits at the gate, with nothing
  // between the gate and the end of the store stage, is the earliest item still to come, so
  // it closes the windows that end before it. The reported front stays that of the store.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing_time <= '0;
      closing_valid <= 1'b0;
    end else if (item_valid) begin
      closing_time <= item_time;
      closing_valid <= 1'b1;
    end else if (held_valid) begin
      closing_time <= held_time;
      closing_valid <= 1'b1;
    end else if (idle) begin
      closing_time <= global_front;
      closing_valid <= global_front_valid;
    end
  end

  // WINDOWS BEHIND THE FRONT
  // Nothing closes before an item or the followed front has set the closing front. An entry
  // written in this cycle was compared with its old end, so that result is dropped and taken
  // again a cycle later.
  logic [OPEN_WINDOWS-1:0] behind;

  for (genvar e = 0; e < OPEN_WINDOWS; e++) begin : g_behind
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        behind[e] <= 1'b0;
      end else begin
        behind[e] <= closing_valid & time_before(entry_end[e], closing_time) & ~(write_valid & write_entry == ENTRY_BITS'(e));
      end
    end
  end

  // WINDOWS WRITTEN WITH NO FRONT
  // An idle sector's fronts follow the live sectors' earliest closing front, and its windows
  // close on it as in a live sector. Only while there is no such front does an idle sector
  // close a window as soon as it is written, so that a sector with no live link never holds
  // an entry.
  logic [OPEN_WINDOWS-1:0] written_idle;

  for (genvar e = 0; e < OPEN_WINDOWS; e++) begin : g_written_idle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        written_idle[e] <= 1'b0;
      end else if (write_valid && write_entry == ENTRY_BITS'(e)) begin
        written_idle[e] <= idle & ~global_front_valid;
      end else if (close[e]) begin
        written_idle[e] <= 1'b0;
      end
    end
  end

  // SELECT ONE ENTRY
  logic [OPEN_WINDOWS-1:0] closable;
  logic [ENTRY_BITS-1:0] selected;
  logic [SLOT_BITS-1:0] selected_slot;

  assign closable = entry_valid & (behind | written_idle);

  always_comb begin
    selected = '0;
    for (int e = OPEN_WINDOWS - 1; e >= 0; e--) begin
      if (closable[e]) begin
        selected = ENTRY_BITS'(e);
      end
    end
  end

  for (genvar e = 0; e < OPEN_WINDOWS; e++) begin : g_close
    assign close[e] = closable[e] & (selected == ENTRY_BITS'(e));
  end

  always_comb begin
    selected_slot = '0;
    for (int e = 0; e < OPEN_WINDOWS; e++) begin
      selected_slot |= close[e] ? entry_slot[e] : '0;
    end
  end

  // REPORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_valid <= 1'b0;
      close_entry <= '0;
      close_slot <= '0;
      close_count <= '0;
      close_overflow <= 1'b0;
      close_late <= 1'b0;
    end else begin
      close_valid <= |closable;
      if (|closable) begin
        close_entry <= selected;
        close_slot <= selected_slot;
        close_count <= slot_count[selected_slot];
        close_overflow <= slot_overflow[selected_slot];
        close_late <= |(close & entry_late);
      end
    end
  end

endmodule
