// Merge node: passes the earlier of its two input heads into its output register.
module tas_merge_node
  import tas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // INPUT A, THE LOWER LINKS
  input  logic a_valid,
  input  logic a_empty,
  input  logic [HIT_BITS-1:0] a_data,
  output logic a_pop,

  // INPUT B
  input  logic b_valid,
  input  logic b_empty,
  input  logic [HIT_BITS-1:0] b_data,
  output logic b_pop,

  // OUTPUT
  output logic out_valid,
  output logic out_empty,
  output logic [HIT_BITS-1:0] out_data,
  input  logic out_pop
);

  logic valid_q;
  logic [HIT_BITS-1:0] data_q;

  // SELECT
  // An input passes only while the other one holds an item or is known to be empty, and
  // equal times go to side A.
  logic a_first;
  logic take_a;
  logic take_b;
  logic space;
  logic load;

  assign a_first = ~time_before(b_data[TIME_BITS-1:0], a_data[TIME_BITS-1:0]);
  assign take_a = a_valid & (b_empty | (b_valid & a_first));
  assign take_b = b_valid & (a_empty | (a_valid & ~a_first));
  assign space = ~valid_q | out_pop;
  assign a_pop = take_a & space;
  assign b_pop = take_b & space;
  assign load = a_pop | b_pop;

  // OUTPUT REGISTER
  logic data_clk;

  tas_clock_gate u_data_gate (
    .clk(clk),
    .enable(load),
    .scan_en(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= take_a ? a_data : b_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= load | (valid_q & ~out_pop);
    end
  end

  assign out_valid = valid_q;
  assign out_empty = ~valid_q & a_empty & b_empty;
  assign out_data = data_q;

endmodule
