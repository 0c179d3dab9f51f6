// Time gate at the merge root, and the merge front.
module tas_time_gate
  import tas_pkg::*;
#(
  parameter int SETTLE_PASS = 8,                 // cycles from a pass until its answer can be seen
  parameter int SETTLE_FRONT = 5,                // the same from a window write or a held front
  parameter int SETTLE_CLOSE = 2                 // the same from a close report
)
(
  input  logic clk,
  input  logic rst_n,

  // ROOT ITEM
  input  logic item_valid,
  input  time_t item_time,
  input  logic store_empty,                      // nothing between the gate and the store's end
  output logic pass,

  // HOLDS
  input  logic next_valid,                       // the head track is waiting to be opened
  input  logic next_hold,
  input  time_t next_start,
  input  logic close_reported,
  input  logic write_valid,                      // a window in the table-write stage
  input  time_t write_start,

  // FIRST MERGE LEVEL
  input  logic [LINKS_PER_SECTOR/2-1:0] entered_valid,
  input  time_t entered_time [LINKS_PER_SECTOR/2],

  // IDLE SECTOR
  input  logic idle,
  input  logic global_front_valid,
  input  time_t global_front,
  input  logic table_empty,                      // no open window, and none being written
  input  logic anchor_valid,                     // the sector has an open window
  input  time_t anchor,                          // the end of one of its open windows

  // MERGE FRONT
  output time_t merge_front,
  output logic merge_front_valid,
  output logic front_anchored,                   // the front lies before the anchor

  // SETTLING
  output logic settling,
  output logic held_front                        // the closing front has taken the root item
);

  // SETTLING
  // While a head track waits, an item at or after its start also waits until the closing
  // front has taken it and the window control's answer to every pass, window write, held
  // front and close report of this sector is in the input registers. Each of them raises the
  // count to the cycles that its answer takes.
  localparam int SETTLE_BITS = $clog2(SETTLE_PASS + 1);

  logic [SETTLE_BITS-1:0] settle_count;
  logic [SETTLE_BITS-1:0] settle_load;
  logic [SETTLE_BITS-1:0] settle_left;
  logic held;
  logic front_taken;

  assign held = item_valid & ~pass & store_empty;
  assign front_taken = held & ~held_front;

  always_comb begin
    if (pass) begin
      settle_load = SETTLE_BITS'(SETTLE_PASS);
    end else if (front_taken | write_valid) begin
      settle_load = SETTLE_BITS'(SETTLE_FRONT);
    end else if (close_reported) begin
      settle_load = SETTLE_BITS'(SETTLE_CLOSE);
    end else begin
      settle_load = '0;
    end
    settle_left = settling ? settle_count - 1'b1 : '0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
      held_front <= 1'b0;
    end else begin
      settle_count <= (settle_load > settle_left) ? settle_load : settle_left;
      if (pass) begin
        held_front <= 1'b0;
      end else if (held) begin
        held_front <= 1'b1;
      end
    end
  end

  assign settling = settle_count != '0;

  // HOLD
  // The window in the table-write stage is not yet seen by the matcher, so items at or after
  // its start wait one more cycle. The holds on the head's start are taken from registers
  // alone, so the compare stays the only logic ahead of them.
  logic next_blocked;
  logic hold_next;
  logic hold_write;

  assign next_blocked = next_hold | (next_valid & (settling | ~held_front));
  assign hold_next = next_blocked & ~time_before(item_time, next_start);
  assign hold_write = write_valid & ~time_before(item_time, write_start);
  assign pass = item_valid & ~hold_next & ~hold_write;

  // MERGE FRONT
  // The latest time that has entered the merge tree. Every item leaves its skid buffer into a
  // node of the first level and stays there at least one cycle, so the maximum over those
  // nodes, taken each cycle, misses none. An idle sector's front follows the live sectors' earliest closing front,
  // so that a link that comes back after a long silence is compared with a current time.
  // With no such front the times can move on by any amount before the next item, so the front
  // is dropped once no window of the sector is open, and the next item is merged as after reset.
  // While a window is open the front stays, so that an item older than a photon already in it
  // is still dropped, and the times may move on 2^19 or more past the front before the next
  // item. The anchor, the end of an open window, is among the times in flight. A front before
  // it lies less than 2^19 before it, so an item is older than such a front only if it is also
  // older than the anchor, and the front is then compared rightly however far the times moved.
  typedef struct packed {
    logic valid;
    time_t time_value;
  } front_t;

  function automatic front_t later_of(input front_t a, input front_t b);
    if (!b.valid || (a.valid && !time_before(a.time_value, b.time_value))) begin
      return a;
    end
    return b;
  endfunction

  // Pairwise, so that the compares form a balanced tree
  front_t entered [LINKS_PER_SECTOR/2];
  front_t entered_latest;
  front_t front_next;
  logic [LINKS_PER_SECTOR/2-1:0] node_older;
  logic entered_older;

  assign front_anchored = merge_front_valid & anchor_valid & time_before(merge_front, anchor);

  // Each node is compared with the front beside the tree, so that the compare does not
  // follow it. The latest item is older than the front exactly when every item is.
  for (genvar n = 0; n < LINKS_PER_SECTOR / 2; n++) begin : g_node_older
    assign node_older[n] = ~entered_valid[n]
                         | (time_before(entered_time[n], merge_front)
                            & (~front_anchored | time_before(entered_time[n], anchor)));
  end

  assign entered_older = merge_front_valid & (&node_older);

  always_comb begin
    for (int n = 0; n < LINKS_PER_SECTOR / 2; n++) begin
      entered[n] = '{valid: entered_valid[n], time_value: entered_time[n]};
    end
    for (int width = LINKS_PER_SECTOR / 4; width > 0; width = width / 2) begin
      for (int n = 0; n < width; n++) begin
        entered[n] = later_of(entered[2*n], entered[2*n+1]);
      end
    end
    entered_latest = entered[0];
    front_next = entered_older ? '{valid: 1'b1, time_value: merge_front} : entered_latest;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_front <= '0;
      merge_front_valid <= 1'b0;
    end else if (entered_latest.valid) begin
      merge_front <= front_next.time_value;
      merge_front_valid <= front_next.valid;
    end else if (idle & global_front_valid) begin
      merge_front <= global_front;
      merge_front_valid <= 1'b1;
    end else if (idle & table_empty) begin
      merge_front_valid <= 1'b0;
    end
  end

endmodule
