// Window table: the open windows of the sector.
module tas_window_table
  import tas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // WRITE
  input  logic write_valid,
  input  logic [ENTRY_BITS-1:0] write_entry,
  input  logic [SLOT_BITS-1:0] write_slot,
  input  logic [SEQUENCE_BITS-1:0] write_sequence,
  input  time_t write_start,
  input  time_t write_end,
  input  logic write_late,                       // the gate has passed a hit at or after the start

  // CLOSE
  input  logic [OPEN_WINDOWS-1:0] close,

  // ENTRIES
  output logic [OPEN_WINDOWS-1:0] entry_valid,
  output logic [SLOT_BITS-1:0] entry_slot [OPEN_WINDOWS],
  output logic [SEQUENCE_BITS-1:0] entry_sequence [OPEN_WINDOWS],
  output time_t entry_end [OPEN_WINDOWS],
  output time_t entry_width [OPEN_WINDOWS],     // end minus start
  output time_t entry_center [OPEN_WINDOWS],
  output logic [OPEN_WINDOWS-1:0] entry_late
);

  // WRITE DATA
  // The center start + floor((end - start) / 2) is taken as half of start + end, which
  // moves by half the range when the window wraps. One adder in depth keeps the write in
  // one cycle.
  time_t width;
  time_t center;
  logic [TIME_BITS:0] sum;
  logic wraps;

  assign width = write_end - write_start;
  assign sum = {1'b0, write_start} + {1'b0, write_end};
  assign wraps = write_end < write_start;
  assign center = {sum[TIME_BITS] ^ wraps, sum[TIME_BITS-1:1]};

  // ENTRIES
  for (genvar e = 0; e < OPEN_WINDOWS; e++) begin : g_entry
    logic write;
    logic entry_clk;
    logic [SLOT_BITS-1:0] slot_q;
    logic [SEQUENCE_BITS-1:0] sequence_q;
    time_t end_q;
    time_t width_q;
    time_t center_q;
    logic late_q;

    assign write = write_valid & (write_entry == ENTRY_BITS'(e));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
      end else if (write) begin
        entry_valid[e] <= 1'b1;
      end else if (close[e]) begin
        entry_valid[e] <= 1'b0;
      end
    end

    tas_clock_gate u_entry_gate (
      .clk(clk),
      .enable(write),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      slot_q <= write_slot;
      sequence_q <= write_sequence;
      end_q <= write_end;
      width_q <= width;
      center_q <= center;
      late_q <= write_late;
    end

    assign entry_slot[e] = slot_q;
    assign entry_sequence[e] = sequence_q;
    assign entry_end[e] = end_q;
    assign entry_width[e] = width_q;
    assign entry_center[e] = center_q;
    assign entry_late[e] = late_q;
  end

endmodule
