`timescale 1ns/1ps
// Four-state check that no control output of tas_top is unknown after a reset.
module reset_x_tb;
  import tas_pkg::*;

  localparam real CORE_PERIOD = 7.52;
  localparam real AHB_PERIOD = 20.0;
  localparam real AHB_OFFSET = 3.7;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AHB_RESET_CYCLES = 4;
  localparam int CORE_SETTLE = 4;                // top and sector reset synchronizers
  localparam int AHB_SETTLE = 2;                 // first address phase on the second edge
  localparam int TRACKS = 6;
  localparam int HITS = 12;                      // per link and phase, then one marker
  localparam int PHASE_CYCLES = 700;
  localparam logic [1:0] TRANS_IDLE = 2'b00;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;

  // CLOCKS
  logic core_clk = 1'b0;
  logic ahb_clk = 1'b0;

  initial begin
    #0.1;
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #(AHB_OFFSET);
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
  logic [31:0] ahb_wdata;
  logic ahb_readyout;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  tas_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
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
    .ahb_size(3'd2),
    .ahb_burst(3'd0),
    .ahb_prot(4'b0011),
    .ahb_wdata(ahb_wdata),
    .ahb_ready(ahb_readyout),
    .ahb_readyout(ahb_readyout),
    .ahb_resp(ahb_resp),
    .ahb_rdata(ahb_rdata)
  );

  // SECTOR OUTPUTS
  // Control outputs of each sector at its pins, and the fields that a valid qualifies.
  logic [SECTORS-1:0][23:0] sector_control;
  logic [SECTORS-1:0] sector_close_valid;
  logic [SECTORS-1:0][14:0] sector_close;
  logic [SECTORS-1:0] sector_front_valid;
  logic [SECTORS-1:0][TIME_BITS-1:0] sector_front;

  assign sector_control[0] = {dut.u_sector0.close_valid, dut.u_sector0.front_valid, dut.u_sector0.front_live,
                              dut.u_sector0.rd_data_valid, dut.u_sector0.evt_assigned, dut.u_sector0.evt_unassigned,
                              dut.u_sector0.evt_overflow, dut.u_sector0.evt_marker, dut.u_sector0.evt_dropped,
                              dut.u_sector0.evt_link_silent};
  assign sector_control[1] = {dut.u_sector1.close_valid, dut.u_sector1.front_valid, dut.u_sector1.front_live,
                              dut.u_sector1.rd_data_valid, dut.u_sector1.evt_assigned, dut.u_sector1.evt_unassigned,
                              dut.u_sector1.evt_overflow, dut.u_sector1.evt_marker, dut.u_sector1.evt_dropped,
                              dut.u_sector1.evt_link_silent};
  assign sector_control[2] = {dut.u_sector2.close_valid, dut.u_sector2.front_valid, dut.u_sector2.front_live,
                              dut.u_sector2.rd_data_valid, dut.u_sector2.evt_assigned, dut.u_sector2.evt_unassigned,
                              dut.u_sector2.evt_overflow, dut.u_sector2.evt_marker, dut.u_sector2.evt_dropped,
                              dut.u_sector2.evt_link_silent};
  assign sector_control[3] = {dut.u_sector3.close_valid, dut.u_sector3.front_valid, dut.u_sector3.front_live,
                              dut.u_sector3.rd_data_valid, dut.u_sector3.evt_assigned, dut.u_sector3.evt_unassigned,
                              dut.u_sector3.evt_overflow, dut.u_sector3.evt_marker, dut.u_sector3.evt_dropped,
                              dut.u_sector3.evt_link_silent};
  assign sector_close_valid = {dut.u_sector3.close_valid, dut.u_sector2.close_valid, dut.u_sector1.close_valid,
                               dut.u_sector0.close_valid};
  assign sector_close[0] = {dut.u_sector0.close_entry, dut.u_sector0.close_slot, dut.u_sector0.close_count,
                            dut.u_sector0.close_overflow};
  assign sector_close[1] = {dut.u_sector1.close_entry, dut.u_sector1.close_slot, dut.u_sector1.close_count,
                            dut.u_sector1.close_overflow};
  assign sector_close[2] = {dut.u_sector2.close_entry, dut.u_sector2.close_slot, dut.u_sector2.close_count,
                            dut.u_sector2.close_overflow};
  assign sector_close[3] = {dut.u_sector3.close_entry, dut.u_sector3.close_slot, dut.u_sector3.close_count,
                            dut.u_sector3.close_overflow};
  assign sector_front_valid = {dut.u_sector3.front_valid, dut.u_sector2.front_valid, dut.u_sector1.front_valid,
                               dut.u_sector0.front_valid};
  assign sector_front = {dut.u_sector3.front_time, dut.u_sector2.front_time, dut.u_sector1.front_time,
                         dut.u_sector0.front_time};

  // CHECKS
  // Core outputs are strobed at the falling edge of core_clk, register-port outputs at the
  // falling edge of ahb_clk. Each domain is checked from its settle time after the first
  // release on, through the later resets too.
  localparam int SEGMENTS = 3;
  localparam string SEGMENT_NAME [SEGMENTS] = '{"power-up reset", "core reset alone", "register-port reset alone"};

  int segment;
  int core_edges;
  int ahb_edges;
  logic core_checked;
  logic ahb_checked;
  int core_cycles [SEGMENTS];
  int ahb_cycles [SEGMENTS];
  int faults [SEGMENTS];
  int beats [SEGMENTS];
  int reads [SEGMENTS];
  string first_fault [SEGMENTS];

  initial begin
    segment = 0;
    core_edges = 0;
    ahb_edges = 0;
    core_checked = 1'b0;
    ahb_checked = 1'b0;
    for (int index = 0; index < SEGMENTS; index++) begin
      core_cycles[index] = 0;
      ahb_cycles[index] = 0;
      faults[index] = 0;
      beats[index] = 0;
      reads[index] = 0;
      first_fault[index] = "";
    end
  end

  always @(posedge core_clk) begin
    core_edges = core_rst_n === 1'b1 ? core_edges + 1 : 0;
    if (core_edges >= CORE_SETTLE) begin
      core_checked = 1'b1;
    end
  end

  always @(posedge ahb_clk) begin
    ahb_edges = ahb_resetn === 1'b1 ? ahb_edges + 1 : 0;
    if (ahb_edges >= AHB_SETTLE) begin
      ahb_checked = 1'b1;
    end
  end

  task automatic note_fault(input string text);
    if (faults[segment] == 0) begin
      first_fault[segment] = text;
    end
    if (faults[segment] < 5) begin
      $display("FAULT  %s", text);
    end
    faults[segment]++;
  endtask

  task automatic expect_known(input string name, input logic [63:0] value);
    if ($isunknown(value)) begin
      note_fault($sformatf("%s = %0h at %0.2f ns", name, value, $realtime));
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checked) begin
      core_cycles[segment]++;
      expect_known("hit_ready", 64'(hit_ready));
      expect_known("trk_ready", 64'(trk_ready));
      expect_known("pho_valid", 64'(pho_valid));
      expect_known("pho_last", 64'(pho_last));
      if (pho_valid === 1'b1) begin
        expect_known("pho_data", pho_data);
      end
      for (int sector = 0; sector < SECTORS; sector++) begin
        expect_known($sformatf("u_sector%0d control outputs", sector), 64'(sector_control[sector]));
        if (sector_close_valid[sector] === 1'b1) begin
          expect_known($sformatf("u_sector%0d close report", sector), 64'(sector_close[sector]));
        end
        if (sector_front_valid[sector] === 1'b1) begin
          expect_known($sformatf("u_sector%0d front_time", sector), 64'(sector_front[sector]));
        end
      end
    end
  end

  always @(negedge ahb_clk) begin
    if (ahb_checked) begin
      ahb_cycles[segment]++;
      expect_known("ahb_readyout", 64'(ahb_readyout));
      expect_known("ahb_resp", 64'(ahb_resp));
    end
  end

  // RESETS
  // Each is held low for exactly its minimum length.
  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_ahb_reset();
    ahb_resetn = 1'b0;
    #(AHB_RESET_CYCLES * AHB_PERIOD);
    ahb_resetn = 1'b1;
  endtask

  // HIT SOURCES
  // Each phase sends a few tracks, then on every link HITS hits 40 LSB apart and a marker
  // far behind them, which closes every window so that the lists leave.
  int phase;
  logic hits_on;
  logic tracks_on;
  int link_next [LINKS];
  logic [LINKS-1:0] hit_taken;
  int track_next;
  logic track_taken;

  function automatic logic [HIT_BITS-1:0] link_item(int link, int index);
    logic [TIME_BITS-1:0] base;
    base = TIME_BITS'(10000 * (phase + 1));
    if (index < HITS) begin
      return {PIXEL_BITS'((link * 37 + index * 11) % 4000), base + TIME_BITS'(40 * index + link)};
    end
    return {MARKER_PIXEL, base + TIME_BITS'(40 * HITS + 2000)};
  endfunction

  function automatic logic [63:0] track_item(int index);
    logic [TIME_BITS-1:0] start;
    start = TIME_BITS'(10000 * (phase + 1) + 80 * index + 50);
    return {16'(256 * phase + index), 8'(index), start, start + TIME_BITS'(100)};
  endfunction

  always @(negedge core_clk) begin
    hit_taken = hit_valid & hit_ready;
    track_taken = trk_valid && trk_ready;
  end

  always @(posedge core_clk) begin
    #0.1;
    for (int link = 0; link < LINKS; link++) begin
      if (hit_taken[link] === 1'b1) begin
        link_next[link]++;
      end
      hit_valid[link] = hits_on && link_next[link] <= HITS;
      hit_data[link*HIT_BITS +: HIT_BITS] = link_item(link, link_next[link]);
    end
    if (track_taken === 1'b1) begin
      track_next++;
    end
    trk_valid = tracks_on && track_next < TRACKS;
    trk_data = track_item(track_next);
  end

  // The photon output stalls in one cycle of seven.
  int core_cycle;

  always @(posedge core_clk) begin
    core_cycle++;
    #0.1;
    pho_ready = core_cycle % 7 != 3;
  end

  always @(negedge core_clk) begin
    if (pho_valid === 1'b1 && pho_ready) begin
      beats[segment]++;
    end
  end

  task automatic start_phase(input int number);
    phase = number;
    hits_on = 1'b0;
    tracks_on = 1'b1;
    track_next = 0;
    for (int link = 0; link < LINKS; link++) begin
      link_next[link] = 0;
    end
    repeat (TRACKS + 20) @(posedge core_clk);
    hits_on = 1'b1;
  endtask

  // REGISTER PORT
  // ahb_ready is the slave's own ahb_readyout, as with a single slave on the bus. A port
  // that never becomes ready is a fault of the segment, and no further reads are made.
  logic port_hung;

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
    end while (ready !== 1'b1 && waits < 100);
    if (ready !== 1'b1) begin
      port_hung = 1'b1;
      note_fault($sformatf("no ahb_readyout for 100 cycles at %0.2f ns", $realtime));
    end
  endtask

  // A read whose OKAY data must be known.
  task automatic read(input logic [11:0] address);
    logic resp;
    logic [31:0] rdata;
    if (port_hung) begin
      return;
    end
    @(posedge ahb_clk);
    #0.1;
    ahb_sel = 1'b1;
    ahb_trans = TRANS_NONSEQ;
    ahb_write = 1'b0;
    ahb_addr = address;
    wait_ready(resp, rdata);
    ahb_sel = 1'b0;
    ahb_trans = TRANS_IDLE;
    if (port_hung) begin
      return;
    end
    wait_ready(resp, rdata);
    reads[segment]++;
    if (resp === 1'b0) begin
      expect_known($sformatf("ahb_rdata of %03h", address), 64'(rdata));
    end
  endtask

  task automatic read_registers();
    read(12'h000);
    read(12'h010);
    read(12'h018);
    read(12'h100);
    read(12'h180);
    read(12'h20C);
    read(12'h210);
  endtask

  task automatic wait_configured();
    int waits;
    waits = 0;
    while (trk_ready !== 1'b1) begin
      @(posedge core_clk);
      waits++;
      if (waits > 500) begin
        $fatal(1, "trk_ready not high 500 cycles after the core reset");
      end
    end
  endtask

  // SEQUENCE
  initial begin
    hit_valid = '0;
    hit_data = '0;
    trk_valid = 1'b0;
    trk_data = '0;
    pho_ready = 1'b1;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = TRANS_IDLE;
    ahb_write = 1'b0;
    ahb_wdata = '0;
    hits_on = 1'b0;
    tracks_on = 1'b0;
    port_hung = 1'b0;
    phase = 0;
    core_cycle = 0;
    track_next = 0;
    for (int link = 0; link < LINKS; link++) begin
      link_next[link] = 0;
    end

    // Power-up: a sector left out of the reset tree, for the bad case.
    #0.3;
    if ($test$plusargs("unreset_sector")) begin
      force dut.u_sector2.core_rst_n = 1'b1;
    end
    fork
      pulse_core_reset();
      pulse_ahb_reset();
    join
    wait_configured();
    release dut.u_sector2.core_rst_n;
    start_phase(0);
    read_registers();
    repeat (PHASE_CYCLES) @(posedge core_clk);

    // Core reset alone, in the middle of a phase.
    segment = 1;
    start_phase(1);
    repeat (30) @(posedge core_clk);
    #1.7;
    pulse_core_reset();
    wait_configured();
    start_phase(2);
    read_registers();
    repeat (PHASE_CYCLES) @(posedge core_clk);

    // Register-port reset alone, while the core keeps working.
    segment = 2;
    start_phase(3);
    read_registers();
    #3.1;
    pulse_ahb_reset();
    read_registers();
    repeat (PHASE_CYCLES) @(posedge core_clk);
    read_registers();

    // RESULTS
    for (int index = 0; index < SEGMENTS; index++) begin
      string line;
      line = $sformatf("after the %s: %0d core and %0d register-port cycles, %0d photon beats, %0d reads",
                       SEGMENT_NAME[index], core_cycles[index], ahb_cycles[index], beats[index], reads[index]);
      if (faults[index] != 0) begin
        $display("FAIL  %s: %0d faults, first %s", line, faults[index], first_fault[index]);
      end else if (beats[index] == 0) begin
        $display("FAIL  %s: no photon beat to check", line);
      end else begin
        $display("PASS  %s, every control output known", line);
      end
    end
    for (int index = 0; index < SEGMENTS; index++) begin
      if (faults[index] != 0 || beats[index] == 0) begin
        $fatal(1, "reset check failed");
      end
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "watchdog: the run did not end");
  end
endmodule
