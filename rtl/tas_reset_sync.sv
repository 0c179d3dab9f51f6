// Reset synchronizer: asserts at once, releases after two clock edges.
module tas_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage;
  logic synced;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 1'b0;
      synced <= 1'b0;
    end else begin
      stage <= 1'b1;
      synced <= stage;
    end
  end

  // scan capture and shift see the pin directly
  assign rst_n_out = test_mode ? rst_n_in : synced;

endmodule
