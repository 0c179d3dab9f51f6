// Scan shift check of the placed sector netlist.
module scan_sector_tb;
  `include "chains.svh"

  // TESTER
  // Shift mode at 25 MHz, with every functional input at X, so that a chain that
  // depends on one fails too.
  logic tester_clock = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;
  logic done;
  int passed;
  int failed;

  always #20 tester_clock = ~tester_clock;

  tas_sector dut (
    .core_clk(tester_clock),
    .core_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hit_data({256{1'bx}}),
    .hit_valid({8{1'bx}}),
    .hit_ready(),
    .win_valid(1'bx),
    .win_entry({4{1'bx}}),
    .win_slot({4{1'bx}}),
    .win_sequence({5{1'bx}}),
    .win_start({20{1'bx}}),
    .win_end({20{1'bx}}),
    .win_next_hold(1'bx),
    .win_next_start({20{1'bx}}),
    .win_front_valid(1'bx),
    .win_front({20{1'bx}}),
    .close_valid(),
    .close_entry(),
    .close_slot(),
    .close_count(),
    .close_overflow(),
    .front_time(),
    .front_valid(),
    .front_live(),
    .rd_valid(1'bx),
    .rd_slot({4{1'bx}}),
    .rd_beat({4{1'bx}}),
    .rd_data(),
    .rd_data_valid(),
    .cfg_valid(1'bx),
    .cfg_link_enable({8{1'bx}}),
    .cfg_link_timeout({16{1'bx}}),
    .evt_assigned(),
    .evt_unassigned(),
    .evt_overflow(),
    .evt_marker(),
    .evt_dropped(),
    .evt_link_silent()
  );

  scan_flush u_flush (
    .clock(tester_clock),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .done(done),
    .passed(passed),
    .failed(failed)
  );

  initial begin
    wait (done);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed in %0d chains", failed);
    end
    $finish;
  end
endmodule
