// Window broadcast registers, one set for each sector.
module tas_broadcast
  import tas_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // FROM WINDOW CONTROL AND THE HEAD
  input  logic open_window,
  input  logic [ENTRY_BITS-1:0] open_entry,
  input  logic [SLOT_BITS-1:0] open_slot,
  input  logic [SEQUENCE_BITS-1:0] open_sequence,
  input  logic [TIME_BITS-1:0] open_start,
  input  logic [TIME_BITS-1:0] open_end,
  input  logic next_load,
  input  logic [TIME_BITS-1:0] next_start,
  input  logic [SECTORS-1:0] next_hold,
  input  logic [TIME_BITS-1:0] front,
  input  logic front_valid,

  // TO THE SECTORS
  output logic [SECTORS-1:0] win_valid,
  output logic [SECTORS-1:0][ENTRY_BITS-1:0] win_entry,
  output logic [SECTORS-1:0][SLOT_BITS-1:0] win_slot,
  output logic [SECTORS-1:0][SEQUENCE_BITS-1:0] win_sequence,
  output logic [SECTORS-1:0][TIME_BITS-1:0] win_start,
  output logic [SECTORS-1:0][TIME_BITS-1:0] win_end,
  output logic [SECTORS-1:0] win_next_valid,
  output logic [SECTORS-1:0] win_next_hold,
  output logic [SECTORS-1:0][TIME_BITS-1:0] win_next_start,
  output logic [SECTORS-1:0] win_front_valid,
  output logic [SECTORS-1:0][TIME_BITS-1:0] win_front
);

  for (genvar s = 0; s < SECTORS; s++) begin : gen_sector
    logic window_clk;
    logic next_clk;
    logic [ENTRY_BITS-1:0] entry;
    logic [SLOT_BITS-1:0] slot;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [TIME_BITS-1:0] start;
    logic [TIME_BITS-1:0] stop;
    logic [TIME_BITS-1:0] next;

    tas_clock_gate u_window_gate (
      .clk(core_clk),
      .enable(open_window),
      .scan_en(scan_en),
      .gated_clk(window_clk)
    );

    tas_clock_gate u_next_gate (
      .clk(core_clk),
      .enable(next_load),
      .scan_en(scan_en),
      .gated_clk(next_clk)
    );

    // WINDOW
    always_ff @(posedge window_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry <= '0;
        slot <= '0;
        sequence_number <= '0;
        start <= '0;
        stop <= '0;
      end else begin
        entry <= open_entry;
        slot <= open_slot;
        sequence_number <= open_sequence;
        start <= open_start;
        stop <= open_end;
      end
    end

    assign win_entry[s] = entry;
    assign win_slot[s] = slot;
    assign win_sequence[s] = sequence_number;
    assign win_start[s] = start;
    assign win_end[s] = stop;

    // NEXT START
    always_ff @(posedge next_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        next <= '0;
      end else begin
        next <= next_start;
      end
    end

    assign win_next_start[s] = next;

    // EVERY CYCLE
    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        win_valid[s] <= 1'b0;
        win_next_valid[s] <= 1'b0;
        win_next_hold[s] <= 1'b0;
        win_front_valid[s] <= 1'b0;
        win_front[s] <= '0;
      end else begin
        win_valid[s] <= open_window;
        win_next_valid[s] <= next_load;
        win_next_hold[s] <= next_hold[s];
        win_front_valid[s] <= front_valid;
        win_front[s] <= front;
      end
    end
  end

endmodule
