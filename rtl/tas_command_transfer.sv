// Carries CONTROL writes to the core as one-cycle clear pulses under a request/acknowledge handshake.
module tas_command_transfer (
  // AHB SIDE
  input  logic ahb_clk,
  input  logic ahb_reset_n,
  input  logic core_running,                     // synchronized to ahb_clk
  input  logic control_write,
  input  logic [1:0] control_bits,

  // CORE SIDE
  input  logic core_clk,
  input  logic core_rst_n,
  output logic clear_counters,
  output logic clear_silent
);

  logic [1:0] pending;
  logic request;
  logic launch;
  logic [1:0] command;
  logic acknowledge;
  logic acknowledge_synced;
  logic request_synced;
  logic take;

  // AHB SIDE
  assign launch = (|pending) & core_running & ~request & ~acknowledge_synced;

  // Writes that arrive while a command is in flight are merged, since each bit only clears.
  // A core reset clears everything, so commands not yet sent are dropped while it lasts.
  always_ff @(posedge ahb_clk or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      pending <= '0;
      request <= 1'b0;
    end else begin
      if (!core_running) begin
        pending <= '0;
      end else if (control_write) begin
        pending <= (launch ? 2'b00 : pending) | control_bits;
      end else if (launch) begin
        pending <= '0;
      end
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // The command has no reset, so it stays stable through an AHB reset while the core may be taking it.
  always_ff @(posedge ahb_clk) begin
    if (launch) begin
      command <= pending;
    end
  end

  // Not reset with the AHB side, so that it shows the core's acknowledge as soon as the AHB side leaves reset.
  tas_sync u_acknowledge_sync (
    .clk(ahb_clk),
    .rst_n(1'b1),
    .data_in(acknowledge),
    .data_out(acknowledge_synced)
  );

  // CORE SIDE
  // Reset with the core for the same reason as in tas_config_transfer.
  tas_sync u_request_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .data_in(request),
    .data_out(request_synced)
  );

  assign take = request_synced & ~acknowledge;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      acknowledge <= 1'b0;
      clear_counters <= 1'b0;
      clear_silent <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      clear_counters <= take & command[0];
      clear_silent <= take & command[1];
    end
  end

endmodule
