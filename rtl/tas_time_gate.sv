// Time gate at the merge root, and the merge front.
module tas_time_gate
  import tas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // ROOT ITEM
  input  logic item_valid,
  input  time_t item_time,
  output logic pass,

  // HOLDS
  input  logic next_hold,                        // the head track is waiting to be opened
  input  time_t next_start,
  input  logic write_valid,                      // a window in the table-write stage
  input  time_t write_start,

  // IDLE SECTOR
  input  logic idle,
  input  logic global_front_valid,
  input  time_t global_front,

  // MERGE FRONT
  output time_t merge_front,
  output logic merge_front_valid
);

  // HOLD
  // The window in the table-write stage is not yet seen by the matcher, so items at or after
  // its start wait one more cycle.
  logic hold_next;
  logic hold_write;

  assign hold_next = next_hold & ~time_before(item_time, next_start);
  assign hold_write = write_valid & ~time_before(item_time, write_start);
  assign pass = item_valid & ~hold_next & ~hold_write;

  // MERGE FRONT
  // An idle sector's merge front follows the global front, so that a link that comes back
  // after a long silence is compared with a current time and not with a stale one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_front <= '0;
      merge_front_valid <= 1'b0;
    end else if (pass) begin
      merge_front <= item_time;
      merge_front_valid <= 1'b1;
    end else if (idle & global_front_valid) begin
      merge_front <= global_front;
      merge_front_valid <= 1'b1;
    end
  end

endmodule
