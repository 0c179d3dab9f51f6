`timescale 1ns/1ps
// Unit check that the configuration bundle holds while the core may take it, register-port resets included.
module config_transfer_tb;
  import tas_pkg::*;

  localparam real AHB_PERIOD = 20.0;
  localparam int PERIODS = 2;
  localparam real CORE_PERIOD [PERIODS] = '{7.52, 6.66};
  localparam real PHASE_STEP = 0.1;
  localparam real PHASE_SKEW = 0.013;            // keeps core edges off the register-clock edges
  localparam int RESETS = 6;
  localparam real RESET_OFFSET [RESETS] = '{5.0, 1.0, 9.0, 14.0, 19.0, 3.0};
  localparam real RESET_LENGTH [RESETS] = '{90.0, 80.0, 81.0, 90.0, 102.0, 150.0};
  localparam int FALL_EDGES = 3;                 // core edges after its fall that a request is still guarded
  localparam int SETTLE_CYCLES = 200;            // register-clock cycles for a transfer to complete
  localparam logic [LINKS-1:0] WRITTEN_ENABLE = 32'h0000_00FF;
  localparam logic [15:0] WRITTEN_TIMEOUT = 16'd100;

  // CLOCKS
  // The core clock restarts with a new phase at every trial, while both resets are held.
  logic ahb_clk = 1'b0;
  logic core_clk = 1'b0;
  real core_period = 7.52;
  real core_phase = 0.0;
  event restart;

  always #(AHB_PERIOD / 2.0) ahb_clk = ~ahb_clk;

  initial begin
    forever begin
      fork
        begin
          core_clk = 1'b0;
          #(core_phase);
          forever begin
            core_clk = 1'b1;
            #(core_period / 2.0);
            core_clk = 1'b0;
            #(core_period / 2.0);
          end
        end
        @(restart);
      join_any
      disable fork;
    end
  end

  // DESIGN
  logic ahb_reset_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_running = 1'b0;
  logic config_written = 1'b0;
  logic [LINKS-1:0] link_enable = LINK_ENABLE_RESET;
  logic [15:0] link_timeout = LINK_TIMEOUT_RESET;
  logic config_current;
  logic cfg_valid;
  logic [LINKS-1:0] cfg_link_enable;
  logic [15:0] cfg_link_timeout;

  tas_config_transfer dut (
    .ahb_clk(ahb_clk),
    .ahb_reset_n(ahb_reset_n),
    .core_running(core_running),
    .config_written(config_written),
    .link_enable(link_enable),
    .link_timeout(link_timeout),
    .config_current(config_current),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .cfg_valid(cfg_valid),
    .cfg_link_enable(cfg_link_enable),
    .cfg_link_timeout(cfg_link_timeout)
  );

  // REQUEST EXPOSURE
  // A request counts as exposed to the core while it is high, while either synchronizer stage
  // holds it, and for FALL_EDGES core edges after it falls, since a flop that samples it as it
  // falls may still resolve to 1.
  int edges_low = 1000;
  realtime launch_time;
  realtime last_take;

  always @(posedge core_clk or posedge dut.request) begin
    if (dut.request) begin
      edges_low <= 0;
    end else if (edges_low < 1000) begin
      edges_low <= edges_low + 1;
    end
  end

  always @(posedge core_clk) begin
    if (dut.take) begin
      last_take = $realtime;
    end
  end

  // BUNDLE CHECK
  logic checking = 1'b0;
  int changes;
  string first_change;

  always @(posedge ahb_clk) begin
    logic exposed;
    string reason;
    logic [LINKS-1:0] enable_before;
    logic [15:0] timeout_before;
    exposed = dut.request | dut.u_request_sync.stage | dut.request_synced | (edges_low < FALL_EDGES);
    reason = dut.request ? "request high" : dut.request_synced ? "request at the core's take"
           : dut.u_request_sync.stage ? "request in the core's synchronizer"
           : $sformatf("request fell %0d core edges before", edges_low);
    enable_before = dut.bundle_enable;
    timeout_before = dut.bundle_timeout;
    #0.001;
    if (checking && exposed && (dut.bundle_enable !== enable_before || dut.bundle_timeout !== timeout_before)) begin
      changes++;
      if (first_change == "") begin
        first_change = $sformatf("bundle %h/%0d to %h/%0d at launch + %.3f ns, %s, %s", enable_before,
                                 timeout_before, dut.bundle_enable, dut.bundle_timeout,
                                 $realtime - 0.001 - launch_time, reason, last_take > launch_time
                                 ? $sformatf("core took it at launch + %.3f ns", last_take - launch_time)
                                 : "no take since the launch");
      end
    end
  end

  // STEPS
  // Until the AHB side is current and the core holds what it holds, or a failure after SETTLE_CYCLES.
  task automatic settle(output string failure);
    int stable;
    stable = 0;
    failure = "";
    for (int cycle = 0; cycle < SETTLE_CYCLES && stable < 4; cycle++) begin
      @(posedge ahb_clk);
      if (config_current && cfg_valid && cfg_link_enable === link_enable && cfg_link_timeout === link_timeout) begin
        stable++;
      end else begin
        stable = 0;
      end
    end
    if (stable < 4) begin
      failure = $sformatf("the core holds %h/%0d (valid %b), the AHB side %h/%0d (current %b)", cfg_link_enable,
                          cfg_link_timeout, cfg_valid, link_enable, link_timeout, config_current);
    end
  endtask

  task automatic trial(input real period, input real phase, input real offset, input real length,
                       output string failure);
    string settled;

    // both resets, and a new phase of the core clock
    @(posedge ahb_clk);
    #1.0;
    checking = 1'b0;
    ahb_reset_n = 1'b0;
    core_rst_n = 1'b0;
    core_running = 1'b0;
    config_written = 1'b0;
    link_enable = LINK_ENABLE_RESET;
    link_timeout = LINK_TIMEOUT_RESET;
    core_period = period;
    core_phase = phase;
    -> restart;
    repeat (5) @(posedge ahb_clk);
    #1.0;
    ahb_reset_n = 1'b1;
    @(posedge core_clk);
    #0.5;
    core_rst_n = 1'b1;
    repeat (3) @(posedge ahb_clk);
    #1.0;
    core_running = 1'b1;
    settle(settled);
    if (settled != "") begin
      failure = {"after both resets ", settled};
      return;
    end

    // a write, then a register-port reset after its launch
    changes = 0;
    first_change = "";
    checking = 1'b1;
    @(posedge ahb_clk);
    #1.0;
    link_enable = WRITTEN_ENABLE;
    link_timeout = WRITTEN_TIMEOUT;
    config_written = 1'b1;
    @(posedge ahb_clk);
    #1.0;
    config_written = 1'b0;
    @(posedge dut.request);
    launch_time = $realtime;
    #(offset);
    ahb_reset_n = 1'b0;
    link_enable = LINK_ENABLE_RESET;
    link_timeout = LINK_TIMEOUT_RESET;
    #(length);
    ahb_reset_n = 1'b1;
    settle(settled);
    checking = 1'b0;
    if (changes != 0) begin
      failure = first_change;
    end else if (settled != "") begin
      failure = {"after the register-port reset ", settled};
    end else begin
      failure = "";
    end
  endtask

  // SWEEP
  initial begin
    int passed;
    int failed;
    passed = 0;
    failed = 0;
    for (int clock = 0; clock < PERIODS; clock++) begin
      for (int reset = 0; reset < RESETS; reset++) begin
        int phases;
        int bad;
        string first;
        real first_phase;
        phases = 0;
        bad = 0;
        first = "";
        for (real phase = PHASE_SKEW; phase < CORE_PERIOD[clock]; phase += PHASE_STEP) begin
          string failure;
          trial(CORE_PERIOD[clock], phase, RESET_OFFSET[reset], RESET_LENGTH[reset], failure);
          phases++;
          if (failure != "") begin
            bad++;
            if (first == "") begin
              first = failure;
              first_phase = phase;
            end
          end
        end
        if (bad != 0) begin
          failed++;
          $display("FAIL  core_clk %.2f ns, ahb_resetn %.0f ns after the launch for %.0f ns: %0d of %0d phases, first at phase %.3f ns: %s",
                   CORE_PERIOD[clock], RESET_OFFSET[reset], RESET_LENGTH[reset], bad, phases, first_phase, first);
        end else begin
          passed++;
          $display("PASS  core_clk %.2f ns, ahb_resetn %.0f ns after the launch for %.0f ns: %0d phases, bundle held and configuration taken",
                   CORE_PERIOD[clock], RESET_OFFSET[reset], RESET_LENGTH[reset], phases);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "configuration transfer check failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "watchdog: the run did not end");
  end

endmodule
