// Two-entry skid buffer of one hit link, with the link state.
module tas_skid
  import tas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // PORT
  input  logic [HIT_BITS-1:0] hit_data,
  input  logic hit_valid,
  output logic hit_ready,

  // CONFIGURATION
  input  logic cfg_valid,
  input  logic link_enable,
  input  logic [15:0] link_timeout,

  // MERGE
  input  time_t merge_front,
  input  logic merge_front_valid,
  input  logic front_anchored,                   // the front lies before the anchor
  input  time_t front_anchor,                    // the end of an open window of the sector
  input  logic path_valid,                       // the node that this link feeds holds an item
  input  time_t path_time,
  output logic head_valid,                       // the head may be merged
  output logic head_empty,                       // the link is left out of the merge
  output logic [HIT_BITS-1:0] head_data,
  input  logic head_pop,

  // STATUS
  output logic live,
  output logic went_silent,                      // one strobe as the link becomes silent
  output logic dropped
);

  // STATE
  logic live_q;
  logic silent_q;
  logic disabled_q;
  logic waiting_q;
  logic went_silent_q;
  logic [HIT_BITS-1:0] entry [2];
  logic [1:0] entry_valid;
  logic [1:0] approved;                          // taken while live, or checked
  logic head_pointer;
  logic write_pointer;
  logic ready_q;
  logic [15:0] empty_cycles;
  logic [1:0] drop_backlog;
  logic dropped_q;

  // HEAD
  logic [HIT_BITS-1:0] head;
  logic head_present;
  logic head_approved;

  assign head = entry[head_pointer];
  assign head_present = entry_valid[head_pointer];
  assign head_approved = approved[head_pointer];

  // PORT TRANSFER
  logic push;
  logic port_drop;

  assign push = hit_valid & ready_q & ~disabled_q;
  assign port_drop = hit_valid & ready_q & disabled_q;

  // CHECK AGAINST THE MERGE FRONT
  // A head taken while the link was not live is merged only once it is not older than any
  // item that has entered the tree, because the merge went on without this link in the
  // meantime. The merge front is registered from the first-level nodes, so it lags them by a
  // cycle: an item popped in the cycle before this head arrived is still only in the node
  // that this link feeds, and that node is compared too. From its arrival the head blocks
  // every empty node on its path, so nothing later can slip ahead of it there. A front before
  // the anchor is taken as later only where the anchor is too, since after a pause with no live
  // sector it may lie 2^19 or more behind the head (time gate, merge front).
  logic head_unchecked;
  logic head_older;
  logic check_drop;
  logic check_pass;

  assign head_unchecked = head_present & ~head_approved;
  assign head_older = (merge_front_valid & time_before(head[TIME_BITS-1:0], merge_front)
                       & (~front_anchored | time_before(head[TIME_BITS-1:0], front_anchor)))
                    | (path_valid & time_before(head[TIME_BITS-1:0], path_time));
  assign check_drop = head_unchecked & head_older;
  assign check_pass = head_unchecked & ~head_older;

  // TIMEOUT
  // The count saturates at its ceiling. Its gate opens while it counts and to clear a count
  // that is not zero. Every new gate also opens during reset, so that its flops take their
  // reset value at a clock edge when the reset has no falling edge, as at the start of a
  // simulation.
  logic [16:0] empty_next;
  logic empty_clear;
  logic empty_enable;
  logic empty_clk;
  logic timed_out;

  assign empty_next = {1'b0, empty_cycles} + 17'd1;
  assign empty_clear = !cfg_valid || !live_q || head_present;
  assign empty_enable = ~empty_clear | (empty_cycles != 16'd0) | ~rst_n;
  assign timed_out = live_q & ~head_present & (link_timeout != 16'd0) & (empty_next >= {1'b0, link_timeout});

  tas_clock_gate u_empty_gate (
    .clk(clk),
    .enable(empty_enable),
    .scan_en(scan_en),
    .gated_clk(empty_clk)
  );

  always_ff @(posedge empty_clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_cycles <= '0;
    end else begin
      empty_cycles <= empty_clear ? 16'd0 : empty_next[15:0] | {16{empty_next[16]}};
    end
  end

  // LINK STATE
  logic go_disabled;
  logic go_waiting;
  logic go_silent;
  logic go_live;
  logic live_next;
  logic disabled_next;

  assign go_disabled = cfg_valid & ~link_enable & ~disabled_q;
  assign go_waiting = cfg_valid & link_enable & disabled_q;
  assign go_silent = cfg_valid & link_enable & timed_out;
  assign go_live = (silent_q | waiting_q) & check_pass & ~go_disabled;
  assign live_next = (live_q & ~go_disabled & ~go_silent) | go_live;
  assign disabled_next = (disabled_q & ~go_waiting) | go_disabled;

  // The link state and drop flags change only on these events, so their gate opens on them
  // alone.
  logic state_enable;
  logic state_clk;

  assign state_enable = go_disabled | go_waiting | go_silent | go_live | went_silent_q
                      | port_drop | check_drop | dropped_q | (drop_backlog != 2'd0) | ~rst_n;

  tas_clock_gate u_state_gate (
    .clk(clk),
    .enable(state_enable),
    .scan_en(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= 1'b1;
      silent_q <= 1'b0;
      disabled_q <= 1'b0;
      waiting_q <= 1'b0;
      went_silent_q <= 1'b0;
    end else begin
      went_silent_q <= go_silent;
      live_q <= live_next;
      silent_q <= (silent_q & ~go_disabled & ~go_live) | go_silent;
      disabled_q <= disabled_next;
      waiting_q <= (waiting_q & ~go_disabled & ~go_live) | go_waiting;
    end
  end

  // BUFFER CONTROL
  // Entries are written in turn straight from the port, and the head pointer selects the
  // older one.
  logic pop;
  logic approve_all;
  logic [1:0] load;
  logic [1:0] unload;
  logic [1:0] valid_next;

  assign pop = head_pop | check_drop;
  assign approve_all = live_next | check_pass;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic entry_clk;
    logic [HIT_BITS-1:0] data_q;

    assign load[i] = push & (write_pointer == 1'(i));
    assign unload[i] = pop & (head_pointer == 1'(i));
    assign valid_next[i] = (entry_valid[i] & ~unload[i]) | load[i];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[i] <= 1'b0;
        approved[i] <= 1'b0;
      end else begin
        entry_valid[i] <= valid_next[i];
        approved[i] <= approve_all | (approved[i] & ~load[i]);
      end
    end

    tas_clock_gate u_entry_gate (
      .clk(clk),
      .enable(load[i]),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= hit_data;
    end

    assign entry[i] = data_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pointer <= 1'b0;
      write_pointer <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      head_pointer <= head_pointer ^ pop;
      write_pointer <= write_pointer ^ push;
      ready_q <= cfg_valid & (disabled_next | ~&valid_next);
    end
  end

  // DROP EVENTS
  // A disabled link can drop at its port and at its head in one cycle. The second drop is
  // reported in a later cycle, so every drop gets its own strobe.
  logic [2:0] drop_count;

  assign drop_count = {2'b00, port_drop} + {2'b00, check_drop} + {1'b0, drop_backlog};

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_q <= 1'b0;
      drop_backlog <= '0;
    end else begin
      dropped_q <= drop_count != 3'd0;
      drop_backlog <= (drop_count == 3'd0) ? 2'd0 : 2'(drop_count - 3'd1);
    end
  end

  // OUTPUTS
  assign hit_ready = ready_q;
  assign head_valid = head_present & head_approved;
  assign head_empty = ~live_q & ~head_present;
  assign head_data = head;
  assign live = live_q;
  assign went_silent = went_silent_q;
  assign dropped = dropped_q;

endmodule
