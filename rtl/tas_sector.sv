// Sector partition: eight hit links merged, matched to open windows and stored.
module tas_sector
  import tas_pkg::*;
(
  // CLOCK, RESET, TEST
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic test_mode,
  input  logic [SECTOR_SCAN_CHAINS-1:0] scan_in,
  output logic [SECTOR_SCAN_CHAINS-1:0] scan_out,

  // HIT LINKS
  input  logic [LINKS_PER_SECTOR*HIT_BITS-1:0] hit_data,
  input  logic [LINKS_PER_SECTOR-1:0] hit_valid,
  output logic [LINKS_PER_SECTOR-1:0] hit_ready,

  // WINDOW BROADCAST
  input  logic win_valid,
  input  logic [ENTRY_BITS-1:0] win_entry,
  input  logic [SLOT_BITS-1:0] win_slot,
  input  logic [SEQUENCE_BITS-1:0] win_sequence,
  input  logic [TIME_BITS-1:0] win_start,
  input  logic [TIME_BITS-1:0] win_end,
  input  logic win_next_valid,
  input  logic win_next_hold,
  input  logic [TIME_BITS-1:0] win_next_start,
  input  logic win_front_valid,
  input  logic [TIME_BITS-1:0] win_front,

  // CLOSE REPORTS AND TIME FRONT
  output logic close_valid,
  output logic [ENTRY_BITS-1:0] close_entry,
  output logic [SLOT_BITS-1:0] close_slot,
  output logic [COUNT_BITS-1:0] close_count,
  output logic close_overflow,
  output logic close_late,
  output logic [TIME_BITS-1:0] front_time,
  output logic front_valid,
  output logic front_live,
  output logic [TIME_BITS-1:0] close_front,
  output logic close_front_valid,

  // LIST READS
  input  logic rd_valid,
  input  logic [SLOT_BITS-1:0] rd_slot,
  input  logic [3:0] rd_beat,
  output logic [2*HIT_BITS-1:0] rd_data,
  output logic rd_data_valid,

  // CONFIGURATION
  input  logic cfg_valid,
  input  logic [LINKS_PER_SECTOR-1:0] cfg_link_enable,
  input  logic [15:0] cfg_link_timeout,

  // EVENTS
  output logic evt_assigned,
  output logic evt_unassigned,
  output logic evt_overflow,
  output logic evt_marker,
  output logic [LINKS_PER_SECTOR-1:0] evt_dropped,
  output logic [LINKS_PER_SECTOR-1:0] evt_link_silent
);

  // RESET
  logic rst_n;

  tas_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n)
  );

  // SCAN
  // Chains are stitched in the layout, so the scan ports have no logic here.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // INPUT REGISTERS
  logic win_valid_q;
  logic [ENTRY_BITS-1:0] win_entry_q;
  logic [SLOT_BITS-1:0] win_slot_q;
  logic [SEQUENCE_BITS-1:0] win_sequence_q;
  time_t win_start_q;
  time_t win_end_q;
  logic win_next_valid_q;
  logic win_next_hold_q;
  time_t win_next_start_q;
  logic win_front_valid_q;
  time_t win_front_q;
  logic cfg_valid_q;
  logic [LINKS_PER_SECTOR-1:0] cfg_link_enable_q;
  logic [15:0] cfg_link_timeout_q;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_valid_q <= 1'b0;
      win_next_valid_q <= 1'b0;
      win_next_hold_q <= 1'b0;
      win_front_valid_q <= 1'b0;
      win_front_q <= '0;
    end else begin
      win_valid_q <= win_valid;
      win_next_valid_q <= win_next_valid;
      win_next_hold_q <= win_next_hold;
      win_front_valid_q <= win_front_valid;
      win_front_q <= win_front;
    end
  end

  // A window's fields are read only in the cycle after its write strobe, and the next start
  // only while a head track waits, so each loads under its strobe alone.
  logic window_clk;
  logic next_clk;

  tas_clock_gate u_window_gate (
    .clk(core_clk),
    .enable(win_valid),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  tas_clock_gate u_next_gate (
    .clk(core_clk),
    .enable(win_next_valid),
    .scan_en(scan_en),
    .gated_clk(next_clk)
  );

  always_ff @(posedge window_clk) begin
    win_entry_q <= win_entry;
    win_slot_q <= win_slot;
    win_sequence_q <= win_sequence;
    win_start_q <= win_start;
    win_end_q <= win_end;
  end

  always_ff @(posedge next_clk) begin
    win_next_start_q <= win_next_start;
  end

  // The configuration loads only when an input differs from its copy.
  logic cfg_enable;
  logic cfg_clk;

  assign cfg_enable = (cfg_valid != cfg_valid_q) | (cfg_link_enable != cfg_link_enable_q)
                    | (cfg_link_timeout != cfg_link_timeout_q) | ~rst_n;

  tas_clock_gate u_cfg_gate (
    .clk(core_clk),
    .enable(cfg_enable),
    .scan_en(scan_en),
    .gated_clk(cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_link_enable_q <= '0;
      cfg_link_timeout_q <= '0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_link_enable_q <= cfg_link_enable;
      cfg_link_timeout_q <= cfg_link_timeout;
    end
  end

  // LINKS
  time_t merge_front;
  logic merge_front_valid;
  logic front_anchored;
  logic anchor_valid;                            // from the window table below
  time_t anchor;
  logic [LINKS_PER_SECTOR-1:0] link_valid;
  logic [LINKS_PER_SECTOR-1:0] link_empty;
  logic [LINKS_PER_SECTOR*HIT_BITS-1:0] link_data;
  logic [LINKS_PER_SECTOR-1:0] link_pop;
  logic [LINKS_PER_SECTOR-1:0] link_live;
  logic [2*LINKS_PER_SECTOR-1:1] heap_valid;
  logic [2*LINKS_PER_SECTOR-1:1] heap_empty;
  logic [2*LINKS_PER_SECTOR-1:1][HIT_BITS-1:0] heap_data;

  for (genvar k = 0; k < LINKS_PER_SECTOR; k++) begin : g_link
    tas_skid u_skid (
      .clk(core_clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .hit_data(hit_data[k*HIT_BITS +: HIT_BITS]),
      .hit_valid(hit_valid[k]),
      .hit_ready(hit_ready[k]),
      .cfg_valid(cfg_valid_q),
      .link_enable(cfg_link_enable_q[k]),
      .link_timeout(cfg_link_timeout_q),
      .merge_front(merge_front),
      .merge_front_valid(merge_front_valid),
      .front_anchored(front_anchored),
      .front_anchor(anchor),
      .path_valid(heap_valid[(LINKS_PER_SECTOR + k) / 2]),
      .path_time(heap_data[(LINKS_PER_SECTOR + k) / 2][TIME_BITS-1:0]),
      .head_valid(link_valid[k]),
      .head_empty(link_empty[k]),
      .head_data(link_data[k*HIT_BITS +: HIT_BITS]),
      .head_pop(link_pop[k]),
      .live(link_live[k]),
      .went_silent(evt_link_silent[k]),
      .dropped(evt_dropped[k])
    );
  end

  // MERGE TREE
  logic root_valid;
  logic root_empty;
  logic [HIT_BITS-1:0] root_data;
  logic root_pop;

  tas_merge_tree u_merge_tree (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .link_valid(link_valid),
    .link_empty(link_empty),
    .link_data(link_data),
    .link_pop(link_pop),
    .root_valid(root_valid),
    .root_empty(root_empty),
    .root_data(root_data),
    .root_pop(root_pop),
    .heap_valid(heap_valid),
    .heap_empty(heap_empty),
    .heap_data(heap_data)
  );

  // TIME GATE
  // A pass is answered once the item has left the store stage, closed a window and been
  // reported, and the window control's answer has come back through the top's report
  // registers, the broadcast and the input registers. A window write or a held item taken
  // as the closing front skips the matcher stages. The gate waits one cycle less, since it
  // reads the input registers in the cycle that they load.
  localparam int MATCH_STAGES = 3;               // gate to the end of the store stage
  localparam int REPORT_STAGES = 3;              // front, compare, close report
  localparam int RETURN_STAGES = 3;              // top, broadcast, input registers
  localparam int SETTLE_PASS = MATCH_STAGES + REPORT_STAGES + RETURN_STAGES - 1;
  localparam int SETTLE_FRONT = REPORT_STAGES + RETURN_STAGES - 1;
  localparam int SETTLE_CLOSE = RETURN_STAGES - 1;

  time_t entered_time [LINKS_PER_SECTOR/2];
  logic settling;
  logic held_front;
  logic gate_settling;
  logic [OPEN_WINDOWS-1:0] entry_valid;          // of the window table below

  for (genvar n = 0; n < LINKS_PER_SECTOR / 2; n++) begin : g_entered
    assign entered_time[n] = heap_data[LINKS_PER_SECTOR/2 + n][TIME_BITS-1:0];
  end

  tas_time_gate #(
    .SETTLE_PASS(SETTLE_PASS),
    .SETTLE_FRONT(SETTLE_FRONT),
    .SETTLE_CLOSE(SETTLE_CLOSE)
  ) u_time_gate (
    .clk(core_clk),
    .rst_n(rst_n),
    .item_valid(root_valid),
    .item_time(root_data[TIME_BITS-1:0]),
    .store_empty(~matcher_busy),
    .pass(root_pop),
    .next_valid(win_next_valid_q),
    .next_hold(win_next_hold_q),
    .next_start(win_next_start_q),
    .close_reported(close_valid),
    .write_valid(win_valid_q),
    .write_start(win_start_q),
    .idle(~front_live),
    .global_front_valid(win_front_valid_q),
    .global_front(win_front_q),
    .table_empty(~|entry_valid & ~win_valid_q),
    .anchor_valid(anchor_valid),
    .anchor(anchor),
    .entered_valid(heap_valid[LINKS_PER_SECTOR/2 +: LINKS_PER_SECTOR/2]),
    .entered_time(entered_time),
    .merge_front(merge_front),
    .merge_front_valid(merge_front_valid),
    .front_anchored(front_anchored),
    .settling(settling),
    .held_front(held_front)
  );

  assign gate_settling = settling | ~held_front;

  // HITS PASSED AHEAD OF A WINDOW
  // A window written after the gate has passed a hit at or after its start may lack that
  // hit, so it is marked late in this sector. The gate holds such hits in the write cycle
  // itself. The last hit is forgotten once the sector's front is 2^17 past it, before the
  // compare modulo 2^20 could take it for a later time. An idle sector with no closing front
  // to follow forgets it unless a waiting track starts at or before it, since the times may
  // move on by any amount before its next item: a waiting track that starts after it is not
  // late, and a track that arrives later leads its hits and starts after it. The last window's
  // write comes in the cycle that the wait ends, and the next head's start is compared from
  // the cycle after.
  localparam time_t STALE_DISTANCE = time_t'(1) << (TIME_BITS - 3);

  logic passed_valid;
  time_t passed_time;
  logic passed_hit;
  logic passed_stale;
  logic passed_clk;
  logic write_late;

  assign passed_hit = root_pop & (root_data[HIT_BITS-1:TIME_BITS] != MARKER_PIXEL);
  assign passed_stale = (front_valid & ~time_before(front_time - STALE_DISTANCE, passed_time))
                      | (~front_live & ~win_front_valid_q
                         & (~win_next_valid_q | time_before(passed_time, win_next_start_q)));
  assign write_late = passed_valid & ~time_before(passed_time, win_start_q);

  // The gate is open during reset, as the configuration's is, so that a simulation that
  // starts in reset also resets these registers.
  tas_clock_gate u_passed_gate (
    .clk(core_clk),
    .enable(passed_hit | (passed_valid & passed_stale) | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(passed_clk)
  );

  always_ff @(posedge passed_clk or negedge rst_n) begin
    if (!rst_n) begin
      passed_valid <= 1'b0;
      passed_time <= '0;
    end else if (passed_hit) begin
      passed_valid <= 1'b1;
      passed_time <= root_data[TIME_BITS-1:0];
    end else if (passed_stale) begin
      passed_valid <= 1'b0;
    end
  end

  // WINDOW TABLE
  logic [SLOT_BITS-1:0] entry_slot [OPEN_WINDOWS];
  logic [SEQUENCE_BITS-1:0] entry_sequence [OPEN_WINDOWS];
  time_t entry_end [OPEN_WINDOWS];
  time_t entry_width [OPEN_WINDOWS];
  time_t entry_center [OPEN_WINDOWS];
  logic [OPEN_WINDOWS-1:0] entry_close;
  logic [OPEN_WINDOWS-1:0] entry_late;

  tas_window_table u_window_table (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(win_valid_q),
    .write_entry(win_entry_q),
    .write_slot(win_slot_q),
    .write_sequence(win_sequence_q),
    .write_start(win_start_q),
    .write_end(win_end_q),
    .write_late(write_late),
    .close(entry_close),
    .entry_valid(entry_valid),
    .entry_slot(entry_slot),
    .entry_sequence(entry_sequence),
    .entry_end(entry_end),
    .entry_width(entry_width),
    .entry_center(entry_center),
    .entry_late(entry_late)
  );

  // ANCHOR OF THE MERGE FRONT
  // The end of the open window in the lowest entry, one cycle after the table, and loaded only
  // when it changes.
  logic anchor_next_valid;
  time_t anchor_next;
  logic anchor_change;
  logic anchor_clk;

  always_comb begin
    anchor_next_valid = 1'b0;
    anchor_next = '0;
    for (int e = OPEN_WINDOWS - 1; e >= 0; e--) begin
      if (entry_valid[e]) begin
        anchor_next_valid = 1'b1;
        anchor_next = entry_end[e];
      end
    end
  end

  assign anchor_change = (anchor_next_valid != anchor_valid) | (anchor_next != anchor);

  tas_clock_gate u_anchor_gate (
    .clk(core_clk),
    .enable(anchor_change | ~rst_n),
    .scan_en(scan_en),
    .gated_clk(anchor_clk)
  );

  always_ff @(posedge anchor_clk or negedge rst_n) begin
    if (!rst_n) begin
      anchor_valid <= 1'b0;
      anchor <= '0;
    end else begin
      anchor_valid <= anchor_next_valid;
      anchor <= anchor_next;
    end
  end

  // MATCHER
  logic item_valid;
  logic [HIT_BITS-1:0] item_data;
  logic item_marker;
  logic item_match;
  logic [SLOT_BITS-1:0] item_slot;
  logic matcher_busy;

  tas_matcher u_matcher (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_valid(root_pop),
    .in_data(root_data),
    .entry_valid(entry_valid),
    .entry_slot(entry_slot),
    .entry_sequence(entry_sequence),
    .entry_end(entry_end),
    .entry_width(entry_width),
    .entry_center(entry_center),
    .out_valid(item_valid),
    .out_data(item_data),
    .out_marker(item_marker),
    .out_match(item_match),
    .out_slot(item_slot),
    .busy(matcher_busy)
  );

  // PHOTON STORE
  logic [COUNT_BITS-1:0] slot_count [SLOTS];
  logic [SLOTS-1:0] slot_overflow;
  logic [HIT_BITS-1:0] leave_data;

  tas_photon_store u_photon_store (
    .clk(core_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .item_valid(item_valid),
    .item_data(item_data),
    .item_marker(item_marker),
    .item_match(item_match),
    .item_slot(item_slot),
    .clear_valid(win_valid_q),
    .clear_slot(win_slot_q),
    .rd_valid(rd_valid),
    .rd_slot(rd_slot),
    .rd_beat(rd_beat),
    .rd_data(rd_data),
    .rd_data_valid(rd_data_valid),
    .slot_count(slot_count),
    .slot_overflow(slot_overflow),
    .evt_assigned(evt_assigned),
    .evt_unassigned(evt_unassigned),
    .evt_overflow(evt_overflow),
    .evt_marker(evt_marker),
    .leave_data(leave_data)
  );

  // CLOSE AND FRONT
  logic idle_next;
  logic held_valid;

  assign idle_next = root_empty & ~matcher_busy;
  assign held_valid = root_valid & ~root_pop & ~matcher_busy;

  tas_close u_close (
    .clk(core_clk),
    .rst_n(rst_n),
    .entry_valid(entry_valid),
    .entry_slot(entry_slot),
    .entry_end(entry_end),
    .write_valid(win_valid_q),
    .write_entry(win_entry_q),
    .entry_late(entry_late),
    .close(entry_close),
    .item_valid(item_valid),
    .item_time(item_data[TIME_BITS-1:0]),
    .slot_count(slot_count),
    .slot_overflow(slot_overflow),
    .held_valid(held_valid),
    .held_time(root_data[TIME_BITS-1:0]),
    .idle_next(idle_next),
    .global_front_valid(win_front_valid_q),
    .global_front(win_front_q),
    .close_valid(close_valid),
    .close_entry(close_entry),
    .close_slot(close_slot),
    .close_count(close_count),
    .close_overflow(close_overflow),
    .close_late(close_late),
    .front_time(front_time),
    .front_valid(front_valid),
    .front_live(front_live),
    .closing_time(close_front),
    .closing_valid(close_front_valid)
  );

  // LATENCY BOUND
  // Cycles from the port transfer of a hit to the edge that writes it into the SRAM. The
  // specification allows 10.
  localparam int STORE_LATENCY = 8;
  localparam int NODE_BITS = $clog2(2 * LINKS_PER_SECTOR);

  // A hit starts unheld when its link is live with an empty skid, the nodes on its path are
  // empty, and every other link is left out of the merge or holds a later item. A live link
  // with an empty skid blocks every other start, so at most one link starts in a cycle.
  function automatic logic [LINKS_PER_SECTOR-1:0] unheld_start(
    input logic [LINKS_PER_SECTOR-1:0] transfer,
    input logic [LINKS_PER_SECTOR*HIT_BITS-1:0] hits,
    input logic [LINKS_PER_SECTOR-1:0] live,
    input logic [2*LINKS_PER_SECTOR-1:1] valid,
    input logic [2*LINKS_PER_SECTOR-1:1] empty,
    input logic [2*LINKS_PER_SECTOR-1:1][HIT_BITS-1:0] data
  );
    logic [LINKS_PER_SECTOR-1:0] start;
    for (int k = 0; k < LINKS_PER_SECTOR; k++) begin
      time_t hit_time = hits[k*HIT_BITS +: TIME_BITS];
      start[k] = transfer[k] & live[k] & ~valid[LINKS_PER_SECTOR+k];
      for (int n = (LINKS_PER_SECTOR + k) / 2; n > 0; n = n / 2) begin
        start[k] &= ~valid[n];
      end
      for (int j = 0; j < LINKS_PER_SECTOR; j++) begin
        time_t head_time = data[LINKS_PER_SECTOR+j][TIME_BITS-1:0];
        logic later = time_before(hit_time, head_time) | (j > k && hit_time == head_time);
        start[k] &= (j == k) | empty[LINKS_PER_SECTOR+j] | (valid[LINKS_PER_SECTOR+j] & later);
      end
    end
    return start;
  endfunction

  // A hit that has climbed the given number of levels enters the next node at once when the
  // other input of that node is left out of the merge or holds a later item.
  function automatic logic [LINKS_PER_SECTOR-1:0] unheld_step(
    input int climbed,
    input logic [2*LINKS_PER_SECTOR-1:1] valid,
    input logic [2*LINKS_PER_SECTOR-1:1] empty,
    input logic [2*LINKS_PER_SECTOR-1:1][HIT_BITS-1:0] data
  );
    logic [LINKS_PER_SECTOR-1:0] step;
    for (int k = 0; k < LINKS_PER_SECTOR; k++) begin
      logic [NODE_BITS-1:0] node = NODE_BITS'((LINKS_PER_SECTOR + k) >> climbed);
      logic [NODE_BITS-1:0] other = node ^ NODE_BITS'(1);
      time_t own_time = data[node][TIME_BITS-1:0];
      time_t other_time = data[other][TIME_BITS-1:0];
      logic later = node[0] ? time_before(own_time, other_time) : ~time_before(other_time, own_time);
      step[k] = empty[other] | (valid[other] & later);
    end
    return step;
  endfunction

  function automatic logic [HIT_BITS-1:0] unheld_hit(
    input logic [LINKS_PER_SECTOR-1:0] start,
    input logic [LINKS_PER_SECTOR*HIT_BITS-1:0] hits
  );
    logic [HIT_BITS-1:0] hit = '0;
    for (int k = 0; k < LINKS_PER_SECTOR; k++) begin
      hit |= {HIT_BITS{start[k]}} & hits[k*HIT_BITS +: HIT_BITS];
    end
    return hit;
  endfunction

  // The hit climbs the three levels of the tree in three cycles and passes the time gate,
  // after which the matcher and the store have no stalls.
  // verilator lint_off SYNCASYNCNET
  a_latency: assert property (@(posedge core_clk) disable iff (!rst_n)
    (|($past(unheld_start(hit_valid & hit_ready, hit_data, link_live, heap_valid, heap_empty, heap_data),
             STORE_LATENCY)
       & $past(link_live, STORE_LATENCY - 1)
       & $past(unheld_step(0, heap_valid, heap_empty, heap_data), STORE_LATENCY - 1)
       & $past(unheld_step(1, heap_valid, heap_empty, heap_data), STORE_LATENCY - 2)
       & $past(unheld_step(2, heap_valid, heap_empty, heap_data), STORE_LATENCY - 3))
     && $past(!root_valid || root_pop, STORE_LATENCY - 4))
    |-> ((evt_assigned || evt_unassigned || evt_overflow || evt_marker)
         && leave_data == $past(unheld_hit(unheld_start(hit_valid & hit_ready, hit_data, link_live,
                                                        heap_valid, heap_empty, heap_data),
                                           hit_data),
                                STORE_LATENCY)));
  // verilator lint_on SYNCASYNCNET

  a_latency_bound: assert property (@(posedge core_clk) STORE_LATENCY <= 10);

  // HELD LATENCY
  // Cycles from the edge that takes a held hit out of its skid buffer to the edge that writes
  // it into the SRAM, when it waits nowhere after that edge. A wait that ends higher up the
  // tree leaves one cycle less for each level. The specification allows 9.
  localparam int HELD_LATENCY = STORE_LATENCY - 1;
  localparam int ROOT_LEVEL = NODE_BITS - 1;

  // Tree and time gate in one cycle, with the pops their rules allow
  typedef struct packed {
    logic [2*LINKS_PER_SECTOR-1:1] valid;
    logic [2*LINKS_PER_SECTOR-1:1] empty;
    logic [2*LINKS_PER_SECTOR-1:1][HIT_BITS-1:0] data;
    logic [2*LINKS_PER_SECTOR-1:1] pop;
    logic next_valid;
    logic next_hold;
    logic settling;
    time_t next_start;
    logic write_valid;
    time_t write_start;
  } tree_t;

  function automatic logic gate_open(input tree_t tree, input time_t item_time);
    return ~((tree.next_hold | (tree.next_valid & tree.settling)) & ~time_before(item_time, tree.next_start))
           & ~(tree.write_valid & ~time_before(item_time, tree.write_start));
  endfunction

  function automatic tree_t tree_view(
    input logic [2*LINKS_PER_SECTOR-1:1] valid,
    input logic [2*LINKS_PER_SECTOR-1:1] empty,
    input logic [2*LINKS_PER_SECTOR-1:1][HIT_BITS-1:0] data,
    input logic next_valid,
    input logic next_hold,
    input logic gate_settling,
    input time_t next_start,
    input logic write_valid,
    input time_t write_start
  );
    tree_t tree;
    tree.valid = valid;
    tree.empty = empty;
    tree.data = data;
    tree.next_valid = next_valid;
    tree.next_hold = next_hold;
    tree.settling = gate_settling;
    tree.next_start = next_start;
    tree.write_valid = write_valid;
    tree.write_start = write_start;
    tree.pop[1] = valid[1] & gate_open(tree, data[1][TIME_BITS-1:0]);
    for (int n = 1; n < LINKS_PER_SECTOR; n++) begin
      logic a_first = ~time_before(data[2*n+1][TIME_BITS-1:0], data[2*n][TIME_BITS-1:0]);
      logic space = ~valid[n] | tree.pop[n];
      tree.pop[2*n] = valid[2*n] & (empty[2*n+1] | (valid[2*n+1] & a_first)) & space;
      tree.pop[2*n+1] = valid[2*n+1] & (empty[2*n] | (valid[2*n] & ~a_first)) & space;
    end
    return tree;
  endfunction

  // Only the other input and the node above are read, not the item's own node, so an item
  // that a node keeps too long still counts as free to climb.
  function automatic logic free_climb(input tree_t tree, input int node, input time_t item_time);
    int other = node ^ 1;
    time_t other_time = tree.data[other][TIME_BITS-1:0];
    logic later = node[0] ? time_before(item_time, other_time) : ~time_before(other_time, item_time);
    return (tree.empty[other] | (tree.valid[other] & later)) & (~tree.valid[node / 2] | tree.pop[node / 2]);
  endfunction

  // trees[level] is the cycle in which an item whose wait ends at that level leaves it.
  function automatic logic held_written(
    input tree_t [ROOT_LEVEL:0] trees,
    input logic written,
    input logic [HIT_BITS-1:0] write_data
  );
    logic match = 1'b1;
    for (int level = 0; level <= ROOT_LEVEL; level++) begin
      for (int k = 0; k < LINKS_PER_SECTOR; k++) begin
        int node = (LINKS_PER_SECTOR + k) >> level;
        logic [HIT_BITS-1:0] item = trees[level].data[node];
        logic due = trees[level].pop[node];
        for (int above = level + 1; above < ROOT_LEVEL; above++) begin
          due &= free_climb(trees[above], (LINKS_PER_SECTOR + k) >> above, item[TIME_BITS-1:0]);
        end
        due &= (level == ROOT_LEVEL) | gate_open(trees[ROOT_LEVEL], item[TIME_BITS-1:0]);
        match &= ~due | (written & (item == write_data));
      end
    end
    return match;
  endfunction

  // verilator lint_off SYNCASYNCNET
  a_held_latency: assert property (@(posedge core_clk) disable iff (!rst_n)
    held_written({$past(tree_view(heap_valid, heap_empty, heap_data, win_next_valid_q, win_next_hold_q, gate_settling,
                                  win_next_start_q, win_valid_q, win_start_q), HELD_LATENCY - 3),
                  $past(tree_view(heap_valid, heap_empty, heap_data, win_next_valid_q, win_next_hold_q, gate_settling,
                                  win_next_start_q, win_valid_q, win_start_q), HELD_LATENCY - 2),
                  $past(tree_view(heap_valid, heap_empty, heap_data, win_next_valid_q, win_next_hold_q, gate_settling,
                                  win_next_start_q, win_valid_q, win_start_q), HELD_LATENCY - 1),
                  $past(tree_view(heap_valid, heap_empty, heap_data, win_next_valid_q, win_next_hold_q, gate_settling,
                                  win_next_start_q, win_valid_q, win_start_q), HELD_LATENCY)},
                 evt_assigned || evt_unassigned || evt_overflow || evt_marker, leave_data));
  // verilator lint_on SYNCASYNCNET

  a_held_latency_bound: assert property (@(posedge core_clk) HELD_LATENCY <= 9);

  // SETTLING
  // The gate settles for exactly SETTLE_PASS cycles after a pass, SETTLE_FRONT cycles after a
  // window write or a held item taken as the closing front, and SETTLE_CLOSE cycles after a
  // close report. The stages that these counts are built from are checked below and, for
  // the return through the top, in the top.
  a_settle_match: assert property (@(posedge core_clk) disable iff (!rst_n)
    $past(root_pop, MATCH_STAGES) |-> item_valid && item_data == $past(root_data, MATCH_STAGES));

`ifndef SYNTHESIS
  logic [SETTLE_PASS:1] passed_before;           // a pass in each of the last cycles
  logic [SETTLE_FRONT:1] fronted_before;
  logic [SETTLE_CLOSE:1] reported_before;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      passed_before <= '0;
      fronted_before <= '0;
      reported_before <= '0;
    end else begin
      passed_before <= {passed_before[SETTLE_PASS-1:1], root_pop};
      fronted_before <= {fronted_before[SETTLE_FRONT-1:1], (held_valid & ~held_front) | win_valid_q};
      reported_before <= {reported_before[SETTLE_CLOSE-1:1], close_valid};
    end
  end

  a_settle: assert property (@(posedge core_clk) disable iff (!rst_n)
    settling == (|passed_before || |fronted_before || |reported_before));

  // The held item that the gate counts as taken is the closing front
  a_held_front: assert property (@(posedge core_clk) disable iff (!rst_n)
    $past(held_valid) && held_front |-> u_close.closing_valid && u_close.closing_time == $past(root_data[TIME_BITS-1:0]));

  // An item that leaves the store after the end of an open window
  logic window_passed;

  always_comb begin
    window_passed = 1'b0;
    for (int e = 0; e < OPEN_WINDOWS; e++) begin
      window_passed |= item_valid & entry_valid[e] & time_before(entry_end[e], item_data[TIME_BITS-1:0]);
    end
  end

  a_settle_report: assert property (@(posedge core_clk) disable iff (!rst_n)
    $past(window_passed, REPORT_STAGES) |-> close_valid || $past(close_valid) || $past(close_valid, 2));
`endif

endmodule
