// Matcher: nearest window center among the windows that hold the item.
module tas_matcher
  import tas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ITEM FROM THE GATE
  input  logic in_valid,
  input  logic [HIT_BITS-1:0] in_data,

  // WINDOW TABLE
  input  logic [OPEN_WINDOWS-1:0] entry_valid,
  input  logic [SLOT_BITS-1:0] entry_slot [OPEN_WINDOWS],
  input  logic [SEQUENCE_BITS-1:0] entry_sequence [OPEN_WINDOWS],
  input  time_t entry_end [OPEN_WINDOWS],
  input  time_t entry_width [OPEN_WINDOWS],
  input  time_t entry_center [OPEN_WINDOWS],

  // RESULT TO THE STORE
  output logic out_valid,
  output logic [HIT_BITS-1:0] out_data,
  output logic out_marker,
  output logic out_match,
  output logic [SLOT_BITS-1:0] out_slot,
  output logic busy
);

  // The minimum tree is split over two stages, the first taking the upper half of its levels.
  localparam int LEVELS = $clog2(OPEN_WINDOWS);
  localparam int SIZE = 1 << LEVELS;
  localparam int FIRST_LEVELS = LEVELS - LEVELS / 2;
  localparam int MIDDLE = SIZE >> FIRST_LEVELS;

  typedef struct packed {
    logic match;
    time_t distance;
    logic [SEQUENCE_BITS-1:0] sequence_number;
    logic [SLOT_BITS-1:0] slot;
  } candidate_t;

  // Equal distances go to the track released first.
  function automatic candidate_t nearer(input candidate_t a, input candidate_t b);
    logic a_wins;
    if (!b.match) begin
      a_wins = 1'b1;
    end else if (!a.match) begin
      a_wins = 1'b0;
    end else if (a.distance != b.distance) begin
      a_wins = a.distance < b.distance;
    end else begin
      a_wins = ~sequence_before(b.sequence_number, a.sequence_number);
    end
    return a_wins ? a : b;
  endfunction

  // COMPARE
  time_t item_time;
  logic [OPEN_WINDOWS-1:0] in_window;
  time_t distance [OPEN_WINDOWS];

  assign item_time = in_data[TIME_BITS-1:0];

  for (genvar e = 0; e < OPEN_WINDOWS; e++) begin : g_compare
    time_t to_end;
    time_t after_center;
    time_t before_center;

    assign to_end = entry_end[e] - item_time;
    assign in_window[e] = entry_valid[e] & (to_end <= entry_width[e]);
    assign after_center = item_time - entry_center[e];
    assign before_center = entry_center[e] - item_time;
    assign distance[e] = after_center[TIME_BITS-1] ? before_center : after_center;
  end

  // STAGE 1 REGISTERS
  logic m1_valid;
  logic [HIT_BITS-1:0] m1_data;
  logic [OPEN_WINDOWS-1:0] m1_match;
  time_t m1_distance [OPEN_WINDOWS];
  logic m1_clk;

  tas_clock_gate u_m1_gate (
    .clk(clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gated_clk(m1_clk)
  );

  always_ff @(posedge m1_clk) begin
    m1_data <= in_data;
    m1_match <= in_window;
    m1_distance <= distance;
  end

  // FIRST HALF OF THE MINIMUM TREE
  candidate_t first [MIDDLE:2*SIZE-1] /* verilator split_var */;

  for (genvar i = 0; i < SIZE; i++) begin : g_candidate
    if (i < OPEN_WINDOWS) begin : g_entry
      assign first[SIZE+i] = {m1_match[i], m1_distance[i], entry_sequence[i], entry_slot[i]};
    end else begin : g_pad
      assign first[SIZE+i] = '0;
    end
  end

  for (genvar n = MIDDLE; n < SIZE; n++) begin : g_first
    assign first[n] = nearer(first[2*n], first[2*n+1]);
  end

  // STAGE 2 REGISTERS
  logic m2_valid;
  logic [HIT_BITS-1:0] m2_data;
  candidate_t m2_candidate [MIDDLE];
  logic m2_clk;

  tas_clock_gate u_m2_gate (
    .clk(clk),
    .enable(m1_valid),
    .scan_en(scan_en),
    .gated_clk(m2_clk)
  );

  candidate_t middle [MIDDLE];

  for (genvar j = 0; j < MIDDLE; j++) begin : g_first_result
    assign middle[j] = first[MIDDLE+j];
  end

  always_ff @(posedge m2_clk) begin
    m2_data <= m1_data;
    m2_candidate <= middle;
  end

  // SECOND HALF OF THE MINIMUM TREE
  candidate_t second [1:2*MIDDLE-1] /* verilator split_var */;

  for (genvar j = 0; j < MIDDLE; j++) begin : g_middle
    assign second[MIDDLE+j] = m2_candidate[j];
  end

  for (genvar n = 1; n < MIDDLE; n++) begin : g_second
    assign second[n] = nearer(second[2*n], second[2*n+1]);
  end

  // STAGE 3 REGISTERS
  logic m3_valid;
  logic [HIT_BITS-1:0] m3_data;
  logic m3_match;
  logic [SLOT_BITS-1:0] m3_slot;
  logic m3_clk;

  tas_clock_gate u_m3_gate (
    .clk(clk),
    .enable(m2_valid),
    .scan_en(scan_en),
    .gated_clk(m3_clk)
  );

  always_ff @(posedge m3_clk) begin
    m3_data <= m2_data;
    m3_match <= second[1].match;
    m3_slot <= second[1].slot;
  end

  // VALID
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      m3_valid <= 1'b0;
    end else begin
      m1_valid <= in_valid;
      m2_valid <= m1_valid;
      m3_valid <= m2_valid;
    end
  end

  assign out_valid = m3_valid;
  assign out_data = m3_data;
  assign out_marker = m3_data[HIT_BITS-1:TIME_BITS] == MARKER_PIXEL;
  assign out_match = m3_match;
  assign out_slot = m3_slot;
  assign busy = m1_valid | m2_valid | m3_valid;

endmodule
