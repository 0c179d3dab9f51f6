`timescale 1ns/1ps
module tas_tb_photon_sink
  import tas_pkg::*;
  import tas_tb_pkg::*;
(
  input  logic core_clk,
  input  logic checking,                 // the resets have acted
  input  logic core_rst_n,
  input  logic [63:0] pho_data,
  input  logic pho_valid,
  input  logic pho_last,
  output logic pho_ready,
  input  int segment_first,
  input  int segment_count,
  input  logic [15:0] segment_loads,     // bumped when the script moves to the next segment
  input  int ready_percent,              // chance of pho_ready in a cycle
  input  int stall_cycles,
  input  logic [15:0] stalls,            // bumped to hold pho_ready low for stall_cycles
  output int received,                   // beats of the current segment
  output longint photons,
  output logic stalled
);

  localparam logic [31:0] EMPTY_ENTRY = {MARKER_PIXEL, {TIME_BITS{1'b0}}};

  logic [67:0] expected [0:BEAT_WORDS-1];
  logic valid_sampled;
  logic last_sampled;
  logic [63:0] data_sampled;
  logic reset_sampled;
  logic holding;
  logic header_next;
  logic [15:0] loads_seen;
  logic [15:0] stalls_seen;
  int stall_left;
  int first;
  int count;
  int lists;
  int mismatches;
  logic keep_going;
  logic show_beats;

  initial begin
    string name;
    name = {case_prefix(), ".beats"};
    for (int k = 0; k < BEAT_WORDS; k++) begin
      expected[k] = 68'd0;
    end
    $readmemh(name, expected);
    pho_ready = 1'b0;
    valid_sampled = 1'b0;
    last_sampled = 1'b0;
    data_sampled = '0;
    reset_sampled = 1'b1;
    holding = 1'b0;
    header_next = 1'b1;
    loads_seen = '0;
    stalls_seen = '0;
    stall_left = 0;
    first = 0;
    count = 0;
    lists = 0;
    mismatches = 0;
    keep_going = $test$plusargs("keep_going");
    show_beats = $test$plusargs("show_beats");
    received = 0;
    photons = 0;
    stalled = 1'b0;
  end

  always @(negedge core_clk) begin
    valid_sampled = pho_valid;
    last_sampled = pho_last;
    data_sampled = pho_data;
    reset_sampled = !core_rst_n;
  end

  // With +keep_going a mismatch is reported and the run goes on, to see how far the output strays.
  task automatic fail(input string reason);
    $display("BENCH FAIL photon output: %s at %0t ns, beat %0d of segment starting at %0d (list %0d)",
             reason, $time, received, first, lists);
    mismatches++;
    if (!keep_going || mismatches > 50) begin
      $finish;
    end
  endtask

  // CHECK EVERY CYCLE
  always @(posedge core_clk) begin
    logic [67:0] beat;
    if (segment_loads != loads_seen) begin
      loads_seen <= segment_loads;
      first = segment_first;
      count = segment_count;
      received = 0;
      lists = 0;
      header_next = 1'b1;
      holding = 1'b0;
    end else if (checking && reset_sampled) begin
      if (valid_sampled) begin
        fail("pho_valid high in reset");
      end
      holding = 1'b0;
    end else if (checking) begin
      if (holding && !valid_sampled) begin
        fail("pho_valid fell before its beat was taken");
      end
      if (valid_sampled) begin
        if (received >= count) begin
          fail("pho_valid high with no list due");
        end
        beat = expected[first + received];
        if (last_sampled != beat[64] || data_sampled != beat[63:0]) begin
          $display("BENCH FAIL photon output: got last %0d data %016h, expected last %0d data %016h",
                   last_sampled, data_sampled, beat[64], beat[63:0]);
          fail(header_next ? "header mismatch" : "photon beat mismatch");
        end
        if (pho_ready) begin
          if (show_beats) begin
            $display("BEAT %0d %0d %016h", first + received, last_sampled, data_sampled);
          end
          received = received + 1;
          if (!header_next) begin
            photons <= photons + longint'(data_sampled[31:0] != EMPTY_ENTRY) + longint'(data_sampled[63:32] != EMPTY_ENTRY);
          end
          header_next = last_sampled;
          if (last_sampled) begin
            lists = lists + 1;
          end
        end
      end
      holding = valid_sampled && !pho_ready;
    end

    // READY PATTERN
    if (stalls != stalls_seen) begin
      stalls_seen <= stalls;
      stall_left = stall_cycles;
    end
    if (stall_left > 0) begin
      stall_left = stall_left - 1;
      pho_ready <= 1'b0;
    end else begin
      pho_ready <= ($urandom_range(99) < 32'(ready_percent));
    end
    stalled <= stall_left > 0;
  end

endmodule
