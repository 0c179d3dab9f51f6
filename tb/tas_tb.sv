`timescale 1ns/1ps
module tas_tb;
  import tas_pkg::*;
  import tas_tb_pkg::*;

  localparam real AHB_PERIOD = 20.0;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // CLOCKS
  real core_period;
  real ahb_offset;
  int seed;
  // Set at declaration, so that no random start value makes an edge at time 0.
  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;

  initial begin
    core_period = 7.52;
    seed = 1;
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("seed=%d", seed));
    ahb_offset = 2.718 + 1.414 * real'(seed % 7);
  end

  initial begin
    #0.1;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The two clocks are unrelated: the register clock starts at an offset that depends on the seed.
  initial begin
    #0.1;
    #(ahb_offset);
    forever begin
      #(AHB_PERIOD / 2.0);
      ahb_clk = ~ahb_clk;
    end
  end

  // DESIGN
  logic core_rst_n;
  logic ahb_resetn;
  logic [LINKS*HIT_BITS-1:0] hit_data;
  logic [LINKS-1:0] hit_valid;
  logic [LINKS-1:0] hit_ready;
  logic [63:0] trk_data;
  logic trk_valid;
  logic trk_ready;
  logic [63:0] pho_data;
  logic pho_valid;
  logic pho_ready;
  logic pho_last;
  logic ahb_sel;
  logic [11:0] ahb_addr;
  logic [1:0] ahb_trans;
  logic ahb_write;
  logic [2:0] ahb_size;
  logic [2:0] ahb_burst;
  logic [3:0] ahb_prot;
  logic [31:0] ahb_wdata;
  logic ahb_readyout;
  logic ahb_bus_ready;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  tas_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({SCAN_CHAINS{1'b0}}),
    .scan_out(scan_out),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .trk_ready(trk_ready),
    .pho_data(pho_data),
    .pho_valid(pho_valid),
    .pho_ready(pho_ready),
    .pho_last(pho_last),
    .ahb_clk(ahb_clk),
    .ahb_resetn(ahb_resetn),
    .ahb_sel(ahb_sel),
    .ahb_addr(ahb_addr),
    .ahb_trans(ahb_trans),
    .ahb_write(ahb_write),
    .ahb_size(ahb_size),
    .ahb_burst(ahb_burst),
    .ahb_prot(ahb_prot),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_bus_ready),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata)
  );

  // STIMULUS AND SCOREBOARD
  logic [LINKS*16-1:0] links_released;
  logic [15:0] tracks_released;
  logic [15:0] abandons;
  logic links_idle;
  logic tracks_idle;
  logic [63:0] hit_transfers;
  logic [31:0] track_transfers;
  logic checking = 1'b0;
  int segment_first;
  int segment_count;
  logic [15:0] segment_loads;
  int ready_percent;
  int stall_cycles;
  logic [15:0] stalls;
  int received;
  longint photons;
  logic stalled;

  tas_tb_hit_source u_hits (
    .core_clk(core_clk),
    .hit_ready(hit_ready),
    .hit_data(hit_data),
    .hit_valid(hit_valid),
    .released(links_released),
    .abandons(abandons),
    .idle(links_idle),
    .transfers(hit_transfers)
  );

  tas_tb_track_source u_tracks (
    .core_clk(core_clk),
    .trk_ready(trk_ready),
    .trk_data(trk_data),
    .trk_valid(trk_valid),
    .released(tracks_released),
    .abandons(abandons),
    .hit_transfers(hit_transfers),
    .idle(tracks_idle),
    .transfers(track_transfers)
  );

  tas_tb_photon_sink u_photons (
    .core_clk(core_clk),
    .checking(checking),
    .core_rst_n(core_rst_n),
    .pho_data(pho_data),
    .pho_valid(pho_valid),
    .pho_last(pho_last),
    .pho_ready(pho_ready),
    .segment_first(segment_first),
    .segment_count(segment_count),
    .segment_loads(segment_loads),
    .ready_percent(ready_percent),
    .stall_cycles(stall_cycles),
    .stalls(stalls),
    .received(received),
    .photons(photons),
    .stalled(stalled)
  );

  task automatic fail(input string reason);
    $display("BENCH FAIL %s at %0t ns (core cycle %0d)", reason, $time, cycle);
    $finish;
  endtask

  // CYCLES AND WATCHDOG
  longint cycle;
  longint limit;
  longint last_progress;
  longint progress_mark;

  initial begin
    cycle = 0;
    limit = 200000;
    last_progress = 0;
    progress_mark = 0;
  end

  // A run fails when it passes its cycle limit, or when nothing moves for 40,000 cycles outside an output stall.
  // A sector whose eight links all stop goes idle only as they time out one after another, up to eight default
  // LINK_TIMEOUT periods (32,768 cycles) without a transfer while the other sectors are held.
  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (hit_transfers + 64'(track_transfers) + 64'(received) != 64'(progress_mark) || stalled) begin
      progress_mark <= longint'(hit_transfers) + longint'(track_transfers) + longint'(received);
      last_progress <= cycle;
    end
    if (cycle > limit) begin
      fail("watchdog: cycle limit reached");
    end
    if (checking && cycle - last_progress > 40000) begin
      fail("watchdog: no transfer on any port for 40000 cycles");
    end
  end

  // PORT CHECKS
  logic [LINKS-1:0] ready_high_mask;
  int core_reset_edges;
  int cycles_since_reset;

  initial begin
    ready_high_mask = '0;
    core_reset_edges = 0;
    cycles_since_reset = 0;
  end

  always @(posedge core_clk) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    cycles_since_reset <= core_rst_n ? cycles_since_reset + 1 : 0;
  end

  always @(negedge core_clk) begin
    if (checking && !core_rst_n && core_reset_edges > 0) begin
      if (hit_ready != '0) begin
        fail($sformatf("hit_ready %08h in core reset", hit_ready));
      end
      if (trk_ready) begin
        fail("trk_ready high in core reset");
      end
    end
    // The reset leaves through a synchronizer and the configuration follows, so no port is ready at once.
    if (checking && core_rst_n && cycles_since_reset < 3 && (hit_ready != '0 || trk_ready)) begin
      fail("hit_ready or trk_ready high in the first cycles after a core reset");
    end
    if (checking && core_rst_n && (hit_ready & ready_high_mask) != ready_high_mask) begin
      fail($sformatf("hit_ready %08h low on a disabled link (%08h)", hit_ready, ready_high_mask));
    end
  end

  // REGISTER PORT
  // ahb_ready is the slave's own ahb_readyout, except in the data phase of another slave on the same bus.
  logic data_phase;
  logic error_first;
  logic foreign_phase;
  logic foreign_ready;

  assign ahb_bus_ready = foreign_phase ? foreign_ready : ahb_readyout;

  initial begin
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_burst = 3'd0;
    ahb_prot = 4'b0011;
    ahb_wdata = '0;
    data_phase = 1'b0;
    error_first = 1'b0;
    foreign_phase = 1'b0;
    foreign_ready = 1'b1;
  end

  // Outside a data phase, and in reset, the slave answers OKAY with no wait state. An ERROR takes two cycles, the
  // first with ahb_readyout low.
  always @(negedge ahb_clk) begin
    if (!ahb_resetn) begin
      error_first = 1'b0;
      if (checking && (!ahb_readyout || ahb_resp)) begin
        fail($sformatf("register port in reset with readyout %0d resp %0d", ahb_readyout, ahb_resp));
      end
    end else if (checking) begin
      if (!data_phase && (!ahb_readyout || ahb_resp)) begin
        fail($sformatf("register port idle with readyout %0d resp %0d", ahb_readyout, ahb_resp));
      end
      if (error_first && !(ahb_readyout && ahb_resp)) begin
        fail("ERROR response not completed in its second cycle");
      end
      if (!error_first && ahb_readyout && ahb_resp) begin
        fail("ERROR response without its first cycle");
      end
      error_first = ahb_resp && !ahb_readyout;
    end
  end

  task automatic address_phase(input logic selected, input logic [1:0] trans, input logic write,
                               input logic [11:0] address, input logic [2:0] size);
    ahb_sel <= selected;
    ahb_trans <= trans;
    ahb_write <= write;
    ahb_addr <= address;
    ahb_size <= size;
    ahb_burst <= 3'd0;
    ahb_prot <= 4'b0011;
  endtask

  int wait_states;

  // Wait for the edge at which ahb_readyout is high. Called just after a rising edge.
  // The bus is driven 0.1 ns after each edge, so that no simulator lets the slave see the
  // new value at the edge itself.
  task automatic wait_ready(output logic resp, output logic [31:0] rdata);
    logic ready;
    int waits;
    waits = 0;
    do begin
      @(negedge ahb_clk);
      ready = ahb_readyout;
      resp = ahb_resp;
      rdata = ahb_rdata;
      @(posedge ahb_clk);
      #0.1;
      waits++;
      if (waits > 500) begin
        fail("register port: no ahb_readyout for 500 cycles");
      end
    end while (!ready);
    wait_states = waits - 1;
  endtask

  task automatic ahb_access(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    logic resp;
    logic [31:0] ignored;
    @(posedge ahb_clk);
    #0.1;
    address_phase(1'b1, TRANS_NONSEQ, write, address, size);
    wait_ready(resp, ignored);
    // An IDLE cycle may carry any address, so the bus shows another one during the wait states. A slave must
    // keep the address it took.
    address_phase(1'b0, TRANS_IDLE, 1'b0, ~address, 3'd2);
    ahb_wdata <= wdata;
    data_phase = 1'b1;
    wait_ready(resp, rdata);
    data_phase = 1'b0;
    error = resp;
  endtask

  // Two transfers back to back: the second address phase overlaps the first data phase.
  task automatic ahb_pair(input logic write, input logic second_write, input logic [11:0] first_address,
                          input logic [31:0] first_data,
                          input logic [11:0] second_address, input logic [31:0] second_data,
                          output logic [31:0] first_read, output logic [31:0] second_read);
    logic resp;
    logic [31:0] ignored;
    @(posedge ahb_clk);
    #0.1;
    address_phase(1'b1, TRANS_NONSEQ, write, first_address, 3'd2);
    wait_ready(resp, ignored);
    address_phase(1'b1, TRANS_NONSEQ, second_write, second_address, 3'd2);
    ahb_wdata <= first_data;
    data_phase = 1'b1;
    wait_ready(resp, first_read);
    if (resp) begin
      fail($sformatf("register port: ERROR on %03h in a back-to-back pair", first_address));
    end
    address_phase(1'b0, TRANS_IDLE, 1'b0, ~second_address, 3'd2);
    ahb_wdata <= second_data;
    wait_ready(resp, second_read);
    data_phase = 1'b0;
    if (resp) begin
      fail($sformatf("register port: ERROR on %03h in a back-to-back pair", second_address));
    end
  endtask

  // A write to another slave, which holds ahb_ready low for a number of cycles of its data phase. This slave's
  // address phase waits on the bus meanwhile and is taken only when ahb_ready rises. The other slave's write data
  // are the complement of this slave's, and this slave must stay ready and OKAY until its own data phase.
  task automatic ahb_behind_foreign(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                                    input int waits, output logic [31:0] rdata, output logic error);
    logic resp;
    @(posedge ahb_clk);
    #0.1;
    address_phase(1'b0, TRANS_NONSEQ, 1'b1, address ^ 12'h800, 3'd2);
    @(posedge ahb_clk);
    #0.1;
    foreign_phase = 1'b1;
    foreign_ready = 1'b0;
    ahb_wdata <= ~wdata;
    address_phase(1'b1, TRANS_NONSEQ, write, address, 3'd2);
    repeat (waits) begin
      @(posedge ahb_clk);
      #0.1;
    end
    foreign_ready = 1'b1;
    @(posedge ahb_clk);
    #0.1;
    foreign_phase = 1'b0;
    address_phase(1'b0, TRANS_IDLE, 1'b0, ~address, 3'd2);
    ahb_wdata <= wdata;
    data_phase = 1'b1;
    wait_ready(resp, rdata);
    data_phase = 1'b0;
    error = resp;
  endtask

  // A transfer that must not act: IDLE with ahb_sel high, or NONSEQ with ahb_sel low.
  task automatic ahb_ignored(input logic selected, input logic [1:0] trans, input logic [11:0] address,
                             input logic [31:0] wdata);
    @(posedge ahb_clk);
    #0.1;
    address_phase(selected, trans, 1'b1, address, 3'd2);
    @(posedge ahb_clk);
    #0.1;
    address_phase(1'b0, TRANS_IDLE, 1'b0, address, 3'd2);
    ahb_wdata <= wdata;
    @(posedge ahb_clk);
    #0.1;
  endtask

  // FIRST TRANSFER AFTER RESET
  // The master is released by the same reset, synchronously to ahb_clk, and starts its first address phase with
  // the release. Mode ahb resets the register port alone, core does so inside a core reset that ends after the
  // transfer, and both asserts and releases the two resets together. held counts the leading wait states with OKAY.
  task automatic first_access(input string mode, input int tenths, input logic write, input logic [11:0] address,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic error,
                              output int held);
    logic ready;
    logic resp;
    int waits;
    if (mode != "ahb") begin
      begin_core_reset();
    end
    if (mode != "both") begin
      @(posedge ahb_clk);
      #0.1;
    end
    ahb_resetn = 1'b0;
    if (mode == "both") begin
      // Asserted with the core reset at a core-clock phase, so that the fourth register-clock edge can come
      // just over 60 ns later. The reset is held for 80 ns instead and released after the next edge.
      #(AHB_PERIOD * 4.0);
      @(posedge ahb_clk);
    end else begin
      repeat (4) @(posedge ahb_clk);
    end
    #(0.1 * real'(tenths));
    ahb_resetn = 1'b1;
    if (mode == "both") begin
      core_rst_n = 1'b1;
    end
    address_phase(1'b1, TRANS_NONSEQ, write, address, 3'd2);

    @(posedge ahb_clk);
    #0.1;
    address_phase(1'b0, TRANS_IDLE, 1'b0, ~address, 3'd2);
    ahb_wdata <= wdata;
    data_phase = 1'b1;
    waits = 0;
    held = 0;
    do begin
      @(negedge ahb_clk);
      ready = ahb_readyout;
      resp = ahb_resp;
      rdata = ahb_rdata;
      if (!ready && !resp && held == waits) begin
        held++;
      end
      @(posedge ahb_clk);
      #0.1;
      waits++;
      if (waits > 500) begin
        fail("register port: no ahb_readyout for 500 cycles after reset");
      end
    end while (!ready);
    data_phase = 1'b0;
    error = resp;

    if (mode == "core") begin
      reset_instant();
      core_rst_n = 1'b1;
    end
  endtask

  task automatic check_first(input string command, input string mode, input int tenths, input logic [11:0] address,
                             input logic [31:0] value);
    logic [31:0] rdata;
    logic error;
    int held;
    string where;
    where = $sformatf("%s %s at %0.1f ns, register %03h", command, mode, 0.1 * real'(tenths), address);
    first_access(mode, tenths, command == "first_write", address, value, rdata, error, held);
    if (held != 2) begin
      fail($sformatf("%s: %0d wait states before the data phase, expected 2", where, held));
    end
    if (error != (command == "first_read_error")) begin
      fail($sformatf("%s: %s response", where, error ? "ERROR" : "OKAY"));
    end
    if (command == "first_read" && rdata !== value) begin
      fail($sformatf("%s: read %08h, expected %08h", where, rdata, value));
    end
  endtask

  task automatic check_read(input logic [11:0] address, input logic [31:0] value, input logic either);
    logic [31:0] rdata;
    logic error;
    ahb_access(1'b0, address, 3'd2, 32'd0, rdata, error);
    if (error && !either) begin
      fail($sformatf("register %03h: ERROR response, expected %08h", address, value));
    end
    if (!error && rdata !== value) begin
      fail($sformatf("register %03h: read %08h, expected %08h", address, rdata, value));
    end
  endtask

  // SCRIPT HELPERS
  int segment_table_first [SEGMENTS];
  int segment_table_count [SEGMENTS];
  int segments;
  int segment_now;
  real reset_phase;

  task automatic load_segment(input int number);
    if (number >= segments) begin
      fail("script: no expected-beat segment left");
    end
    segment_now = number;
    segment_first = segment_table_first[number];
    segment_count = segment_table_count[number];
    segment_loads = segment_loads + 1;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Resets are asserted and released at a phase of the clock that changes from one reset to the next.
  task automatic reset_instant();
    @(posedge core_clk);
    reset_phase = reset_phase + 0.37;
    if (reset_phase >= 0.95) begin
      reset_phase = reset_phase - 0.9;
    end
    #(core_period * reset_phase);
  endtask

  task automatic begin_core_reset();
    reset_instant();
    core_rst_n = 1'b0;
    ready_high_mask = '0;
    abandons = abandons + 1;
    load_segment(segment_now + 1);
  endtask

  task automatic wait_sync();
    core_cycles(3);
    while (!(links_idle && tracks_idle)) begin
      @(posedge core_clk);
    end
  endtask

  task automatic wait_beats(input int count);
    core_cycles(2);
    while (received < count) begin
      @(posedge core_clk);
    end
  endtask

  // SCRIPT
  string prefix;
  int script;
  longint measure_cycle;
  longint measure_hits;
  longint measure_photons;

  initial begin
    string command;
    string rest;
    string mode;
    int code;
    int number;
    int extra;
    logic [31:0] mask;
    logic [31:0] address;
    logic [31:0] value;
    logic [31:0] second_address;
    logic [31:0] second_value;
    logic [31:0] rdata;
    logic [31:0] second_rdata;
    logic error;
    longint started;
    logic trace;

    trace = $test$plusargs("trace");
    core_rst_n = 1'b0;
    ahb_resetn = 1'b0;
    links_released = '0;
    tracks_released = '0;
    abandons = '0;
    segment_loads = '0;
    segment_first = 0;
    segment_count = 0;
    segments = 0;
    segment_now = 0;
    ready_percent = 100;
    stall_cycles = 0;
    stalls = '0;
    measure_cycle = 0;
    measure_hits = 0;
    measure_photons = 0;
    reset_phase = 0.21;

    prefix = case_prefix();
    script = $fopen({prefix, ".script"}, "r");
    if (script == 0) begin
      fail({"cannot open ", prefix, ".script"});
    end

    // Both resets from time 0, longer than their minimum, before any output is judged. The register port's
    // reset is timed in register-clock periods, so that it lasts 90 ns at any core period. The core reset ends
    // after it, and not before 12.43 core periods.
    #(AHB_PERIOD * 4.5);
    ahb_resetn = 1'b1;
    #(core_period * 0.43);
    if ($realtime < core_period * 12.43) begin
      #(core_period * 12.43 - $realtime);
    end
    core_rst_n = 1'b1;
    core_cycles(4);
    checking = 1'b1;

    forever begin
      code = $fscanf(script, "%s", command);
      if (code != 1) begin
        fail("script ends without an end line");
      end
      if (command.getc(0) == "#") begin
        code = $fgets(rest, script);
        if (trace) begin
          $write("%0d: #%s", cycle, rest);
        end
        continue;
      end
      if (trace) begin
        $display("%0d: %s", cycle, command);
      end
      case (command)
        "open_windows": begin
          code = $fscanf(script, "%d", number);
          if (number != OPEN_WINDOWS) begin
            fail($sformatf("cases were generated for OPEN_WINDOWS %0d, the package has %0d: run tests/gen_cases.py",
                           number, OPEN_WINDOWS));
          end
        end
        "limit": begin
          code = $fscanf(script, "%d", limit);
        end
        "segment": begin
          code = $fscanf(script, "%d %d", segment_table_first[segments], segment_table_count[segments]);
          segments++;
          if (segments == 1) begin
            load_segment(0);
          end
        end
        "ready": begin
          code = $fscanf(script, "%s %d", mode, number);
          ready_percent = mode == "on" ? 100 : number;
        end
        "stall": begin
          code = $fscanf(script, "%d", stall_cycles);
          stalls = stalls + 1;
        end
        "tracks": begin
          tracks_released = tracks_released + 1;
        end
        "links": begin
          code = $fscanf(script, "%h", mask);
          for (int k = 0; k < LINKS; k++) begin
            if (mask[k]) begin
              links_released[16*k +: 16] = links_released[16*k +: 16] + 16'd1;
            end
          end
        end
        "sync": begin
          wait_sync();
        end
        "beats": begin
          code = $fscanf(script, "%d", number);
          wait_beats(number);
        end
        "wait": begin
          code = $fscanf(script, "%d", number);
          core_cycles(number);
        end
        "ahb_wait": begin
          code = $fscanf(script, "%d", number);
          repeat (number) @(posedge ahb_clk);
        end
        "write", "write_now": begin
          code = $fscanf(script, "%h %h", address, value);
          ahb_access(1'b1, address[11:0], 3'd2, value, rdata, error);
          if (error) begin
            fail($sformatf("register %03h: ERROR response to a write", address));
          end
          if (command == "write_now" && wait_states != 0) begin
            fail($sformatf("register %03h: the write took %0d wait states, expected none", address, wait_states));
          end
        end
        "read": begin
          code = $fscanf(script, "%h %h", address, value);
          check_read(address[11:0], value, 1'b0);
        end
        "read_either": begin
          code = $fscanf(script, "%h %h", address, value);
          check_read(address[11:0], value, 1'b1);
        end
        "read_error", "write_error": begin
          code = $fscanf(script, "%h %d", address, number);
          ahb_access(command == "write_error", address[11:0], 3'(number), 32'hFFFF_FFFF, rdata, error);
          if (!error) begin
            fail($sformatf("register %03h size %0d: OKAY, expected ERROR", address, number));
          end
        end
        "poll": begin
          code = $fscanf(script, "%h %h %h", address, mask, value);
          started = cycle;
          do begin
            ahb_access(1'b0, address[11:0], 3'd2, 32'd0, rdata, error);
            if (cycle - started > 5000) begin
              fail($sformatf("register %03h: %08h never reached %08h under %08h", address, rdata, value, mask));
            end
          end while (error || (rdata & mask) != value);
        end
        "pair_write": begin
          code = $fscanf(script, "%h %h %h %h", address, value, second_address, second_value);
          ahb_pair(1'b1, 1'b1, address[11:0], value, second_address[11:0], second_value, rdata, second_rdata);
        end
        "pair_read": begin
          code = $fscanf(script, "%h %h %h %h", address, value, second_address, second_value);
          ahb_pair(1'b0, 1'b0, address[11:0], 32'd0, second_address[11:0], 32'd0, rdata, second_rdata);
          if (rdata !== value || second_rdata !== second_value) begin
            fail($sformatf("back-to-back reads %08h %08h, expected %08h %08h", rdata, second_rdata, value,
                           second_value));
          end
        end
        "write_read": begin
          code = $fscanf(script, "%h %h %h %h", address, value, second_address, second_value);
          ahb_pair(1'b1, 1'b0, address[11:0], value, second_address[11:0], 32'd0, rdata, second_rdata);
          if (second_rdata !== second_value) begin
            fail($sformatf("register %03h: read %08h after a write of %03h, expected %08h", second_address,
                           second_rdata, address, second_value));
          end
        end
        "foreign_read", "foreign_write": begin
          code = $fscanf(script, "%h %h %d", address, value, number);
          ahb_behind_foreign(command == "foreign_write", address[11:0], value, number, rdata, error);
          if (error) begin
            fail($sformatf("register %03h: ERROR response behind another slave's wait states", address));
          end
          if (command == "foreign_read" && rdata !== value) begin
            fail($sformatf("register %03h: read %08h behind another slave's wait states, expected %08h", address,
                           rdata, value));
          end
        end
        "idle_write", "unselected_write": begin
          code = $fscanf(script, "%h %h", address, value);
          if (command == "idle_write") begin
            ahb_ignored(1'b1, TRANS_IDLE, address[11:0], value);
          end else begin
            ahb_ignored(1'b0, TRANS_NONSEQ, address[11:0], value);
          end
        end
        "core_reset": begin
          code = $fscanf(script, "%d", number);
          begin_core_reset();
          #(core_period * real'(number));
          core_rst_n = 1'b1;
        end
        "core_reset_begin": begin
          begin_core_reset();
          started = cycle;
        end
        "core_reset_end": begin
          code = $fscanf(script, "%d", number);
          while (cycle - started < longint'(number)) begin
            @(posedge core_clk);
          end
          #(core_period * reset_phase);
          core_rst_n = 1'b1;
        end
        "first_write", "first_read": begin
          code = $fscanf(script, "%s %d %h %h", mode, number, address, value);
          check_first(command, mode, number, address[11:0], value);
        end
        "first_read_error": begin
          code = $fscanf(script, "%s %d %h", mode, number, address);
          check_first(command, mode, number, address[11:0], 32'd0);
        end
        "ahb_reset": begin
          code = $fscanf(script, "%d", number);
          @(posedge ahb_clk);
          #(AHB_PERIOD * reset_phase);
          ahb_resetn = 1'b0;
          #(AHB_PERIOD * real'(number));
          ahb_resetn = 1'b1;
        end
        "both_reset": begin
          code = $fscanf(script, "%d %d", number, extra);
          begin_core_reset();
          ahb_resetn = 1'b0;
          fork
            begin
              #(core_period * real'(number));
              core_rst_n = 1'b1;
            end
            begin
              #(AHB_PERIOD * real'(extra));
              ahb_resetn = 1'b1;
            end
          join
        end
        "ready_high": begin
          code = $fscanf(script, "%h", mask);
          ready_high_mask = mask;
        end
        "measure": begin
          code = $fscanf(script, "%s", mode);
          if (mode == "start") begin
            measure_cycle = cycle;
            measure_hits = longint'(hit_transfers);
            measure_photons = photons;
          end else begin
            $display("FIGURE hits_per_cycle %0.4f",
                     real'(longint'(hit_transfers) - measure_hits) / real'(cycle - measure_cycle));
            $display("FIGURE photons_per_cycle %0.4f",
                     real'(photons - measure_photons) / real'(cycle - measure_cycle));
          end
        end
        "mark": begin
          code = $fscanf(script, "%s", mode);
          $display("FIGURE %s_ns %0.1f", mode, $realtime);
        end
        "track_stall": begin
          number = 0;
          started = cycle;
          while (number < 32) begin
            @(negedge core_clk);
            number = (trk_valid && !trk_ready) ? number + 1 : 0;
            if (cycle - started > 20000) begin
              fail("trk_ready never held low against a full track buffer");
            end
          end
        end
        "end": begin
          wait_sync();
          if (received != segment_count) begin
            fail($sformatf("%0d of %0d expected beats received", received, segment_count));
          end
          if (segment_now != segments - 1) begin
            fail("script ends before its last segment");
          end
          $display("FIGURE cycles %0d", cycle);
          $display("BENCH PASS");
          $finish;
        end
        default: begin
          fail({"script: unknown command ", command});
        end
      endcase
    end
  end

endmodule
