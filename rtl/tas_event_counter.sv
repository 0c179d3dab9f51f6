// Wrapping 32-bit event counter, clocked only in cycles where it counts or clears.
module tas_event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic clear,                            // wins over a step in the same cycle
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0] count
);

  logic gated_clk;
  logic [31:0] increment;

  tas_clock_gate u_gate (
    .clk(clk),
    .enable(clear | (|step)),
    .scan_en(scan_en),
    .gated_clk(gated_clk)
  );

  // STEP
  // The gate opens only for a clear or a nonzero step, so a one-bit step is 1 whenever the
  // counter is clocked without a clear. A constant increment keeps the event register off
  // the carry chain: the link events start at the hit links, across the sector column.
  if (STEP_BITS == 1) begin : g_unit_step
    assign increment = 32'd1;
  end else begin : g_wide_step
    assign increment = 32'(step);
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= '0;
    end else begin
      count <= count + increment;
    end
  end

endmodule
