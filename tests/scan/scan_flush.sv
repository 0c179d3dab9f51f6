// Flush of every scan chain of one level at once.
module scan_flush (clock, scan_in, scan_out, done, passed, failed);
  // The chain table sets the port widths, so the ports are declared after it.
  `include "chains.svh"

  input  logic clock;
  output logic [SCAN_PORTS-1:0] scan_in;
  input  logic [SCAN_PORTS-1:0] scan_out;
  output logic done;
  output int passed;
  output int failed;

  // PATTERN
  // A walking one in zeros, a random word and a walking zero in ones, with zeros before and
  // after. Shifted by any number of places it differs from itself, so a chain one flop
  // short or long fails as well as a broken one.
  localparam int LEAD = 8;
  localparam int WORD = 64;
  localparam int PATTERN = 4 * LEAD + 2 + WORD;

  logic pattern [CHAINS][PATTERN];
  int longest;
  int errors [CHAINS];
  int first_error [CHAINS];
  logic first_seen [CHAINS];
  int one_out [CHAINS];

  function automatic logic expected(int chain, int shift);
    int position;
    position = shift - CHAIN_LENGTH[chain];
    return position < PATTERN ? pattern[chain][position] : 1'b0;
  endfunction

  initial begin
    done = 1'b0;
    passed = 0;
    failed = 0;
    scan_in = '0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [WORD-1:0] word;
      word = {$urandom, $urandom};
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (bit_index < 2 * LEAD + 1) begin
          pattern[chain][bit_index] = bit_index == LEAD;
        end else if (bit_index < 2 * LEAD + 1 + WORD) begin
          pattern[chain][bit_index] = word[bit_index - 2 * LEAD - 1];
        end else begin
          pattern[chain][bit_index] = bit_index != 3 * LEAD + 1 + WORD;
        end
      end
      errors[chain] = 0;
      first_error[chain] = -1;
      one_out[chain] = -1;
      if (CHAIN_LENGTH[chain] > longest) begin
        longest = CHAIN_LENGTH[chain];
      end
    end

    // SHIFT
    // Inputs change and outputs are strobed at the falling edge. After n rising edges the
    // last flop of a chain of length L holds the bit driven at shift n - L.
    for (int shift = 0; shift < longest + PATTERN; shift++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic seen;
        seen = scan_out[CHAIN_PORT[chain]];
        if (seen === 1'b1 && one_out[chain] < 0) begin
          one_out[chain] = shift;
        end
        if (shift >= CHAIN_LENGTH[chain] && seen !== expected(chain, shift)) begin
          if (errors[chain] == 0) begin
            first_error[chain] = shift - CHAIN_LENGTH[chain];
            first_seen[chain] = seen;
          end
          errors[chain]++;
        end
        scan_in[CHAIN_PORT[chain]] = shift < PATTERN ? pattern[chain][shift] : 1'b0;
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      string line;
      line = $sformatf("chain %0d (scan_in[%0d] to scan_out[%0d], %s, %0d flops)", CHAIN_PORT[chain],
                       CHAIN_PORT[chain], CHAIN_PORT[chain], CHAIN_CLOCK[chain], CHAIN_LENGTH[chain]);
      if (errors[chain] == 0) begin
        $display("PASS  %s", line);
        passed++;
      end else begin
        $display("FAIL  %s: %0d of %0d bits wrong, first at bit %0d (%b, expected %b), walking one %s, expected after %0d",
                 line, errors[chain], longest + PATTERN - CHAIN_LENGTH[chain], first_error[chain],
                 first_seen[chain], expected(chain, CHAIN_LENGTH[chain] + first_error[chain]),
                 one_out[chain] < 0 ? "never came out" : $sformatf("came out after %0d shifts", one_out[chain]),
                 CHAIN_LENGTH[chain] + LEAD);
        failed++;
      end
    end
    done = 1'b1;
  end
endmodule
