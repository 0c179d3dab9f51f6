// Scan shift check of the placed top netlist, with the sectors as black boxes.
module scan_top_tb;
  `include "chains.svh"

  // TESTER
  // Both clock ports carry the tester clock. Every functional input is X.
  logic tester_clock = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;
  logic [SCAN_PORTS-1:0] flush_in;
  logic [SCAN_PORTS-1:0] pass_in;
  logic [SCAN_PORTS-1:0] pass_mask;
  logic done;
  int passed;
  int failed;

  always #20 tester_clock = ~tester_clock;

  assign scan_in = (flush_in & ~pass_mask) | (pass_in & pass_mask);

  tas_top dut (
    .core_clk(tester_clock),
    .core_rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .hit_data({1024{1'bx}}),
    .hit_valid({32{1'bx}}),
    .hit_ready(),
    .trk_data({64{1'bx}}),
    .trk_valid(1'bx),
    .trk_ready(),
    .pho_data(),
    .pho_valid(),
    .pho_ready(1'bx),
    .pho_last(),
    .ahb_clk(tester_clock),
    .ahb_resetn(1'b1),
    .ahb_sel(1'bx),
    .ahb_addr({12{1'bx}}),
    .ahb_trans({2{1'bx}}),
    .ahb_write(1'bx),
    .ahb_size({3{1'bx}}),
    .ahb_burst({3{1'bx}}),
    .ahb_prot({4{1'bx}}),
    .ahb_wdata({32{1'bx}}),
    .ahb_ready(1'bx),
    .ahb_readyout(),
    .ahb_resp(),
    .ahb_rdata()
  );

  // CHAINS OF THE TOP
  scan_flush u_flush (
    .clock(tester_clock),
    .scan_in(flush_in),
    .scan_out(scan_out),
    .done(done),
    .passed(passed),
    .failed(failed)
  );

  // CHAINS OF THE SECTORS
  // Each is a plain connection from its top port to the sector pin and back. Both
  // directions are checked with walking ones, walking zeros and random words, so that a
  // swap, a short or an inversion between chains shows.
  `include "pass.svh"

  localparam int WORDS = 2 * PASS_CHAINS + 4;

  int pass_errors [PASS_CHAINS];
  int pass_passed;
  int pass_failed;
  logic pass_done;

  initial begin
    pass_done = 1'b0;
    pass_mask = '0;
    pass_in = '0;
    for (int chain = 0; chain < PASS_CHAINS; chain++) begin
      pass_mask[PASS_PORT[chain]] = 1'b1;
      pass_errors[chain] = 0;
    end
    for (int word = 0; word < WORDS; word++) begin
      logic [PASS_CHAINS-1:0] forward;
      logic [PASS_CHAINS-1:0] backward;
      if (word < PASS_CHAINS) begin
        forward = PASS_CHAINS'(1) << word;
      end else if (word < 2 * PASS_CHAINS) begin
        forward = ~(PASS_CHAINS'(1) << (word - PASS_CHAINS));
      end else begin
        forward = PASS_CHAINS'({$urandom, $urandom});
      end
      backward = ~{forward[0], forward[PASS_CHAINS-1:1]};
      for (int chain = 0; chain < PASS_CHAINS; chain++) begin
        pass_in[PASS_PORT[chain]] = forward[chain];
      end
      pass_return = backward;
      #1;
      for (int chain = 0; chain < PASS_CHAINS; chain++) begin
        if (pass_seen[chain] !== forward[chain] || scan_out[PASS_PORT[chain]] !== backward[chain]) begin
          pass_errors[chain]++;
        end
      end
    end
    pass_passed = 0;
    pass_failed = 0;
    for (int chain = 0; chain < PASS_CHAINS; chain++) begin
      string line;
      line = $sformatf("chain %0d (scan_in[%0d] to %s/scan_in[%0d], %s/scan_out[%0d] to scan_out[%0d])",
                       PASS_PORT[chain], PASS_PORT[chain], PASS_INSTANCE[chain], PASS_PIN[chain],
                       PASS_INSTANCE[chain], PASS_PIN[chain], PASS_PORT[chain]);
      if (pass_errors[chain] == 0) begin
        $display("PASS  %s", line);
        pass_passed++;
      end else begin
        $display("FAIL  %s: %0d of %0d words wrong", line, pass_errors[chain], WORDS);
        pass_failed++;
      end
    end
    pass_done = 1'b1;
  end

  initial begin
    wait (done && pass_done);
    $display("%0d passed, %0d failed", passed + pass_passed, failed + pass_failed);
    if (failed + pass_failed != 0) begin
      $fatal(1, "scan shift failed in %0d chains", failed + pass_failed);
    end
    $finish;
  end
endmodule
