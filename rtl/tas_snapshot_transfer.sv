// Fetches one core register into a holding register and carries it to the AHB side under a request/acknowledge handshake.
module tas_snapshot_transfer (
  // AHB SIDE
  input  logic ahb_clk,
  input  logic ahb_reset_n,
  input  logic core_running,                     // synchronized to ahb_clk
  input  logic read_waiting,                     // a core register read holds the bus
  input  logic [7:0] read_word,
  output logic read_done,
  output logic [31:0] snapshot_data,

  // CORE SIDE
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  output logic [7:0] read_address,
  input  logic [31:0] read_data
);

  logic request;
  logic owned;                                   // the request belongs to the read on the bus
  logic launch;
  logic [7:0] request_word;
  logic acknowledge;
  logic acknowledge_synced;
  logic request_synced;
  logic take;
  logic settle;                                  // the link-counter select is registered
  logic fetch;
  logic holding_clk;
  logic [31:0] holding;

  // AHB SIDE
  assign launch = read_waiting & ~owned & core_running & ~request & ~acknowledge_synced;
  assign read_done = request & acknowledge_synced & owned;

  // A read that ends with ERROR during a core reset leaves its request in place.
  // The core answers it once out of reset and the answer is dropped, since it is no longer owned.
  always_ff @(posedge ahb_clk or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      request <= 1'b0;
      owned <= 1'b0;
      snapshot_data <= '0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
      if (launch) begin
        owned <= 1'b1;
      end else if (acknowledge_synced | ~core_running) begin
        owned <= 1'b0;
      end
      if (read_done) begin
        snapshot_data <= holding;
      end
    end
  end

  // The word has no reset, so it stays stable through an AHB reset while the core may be taking it.
  always_ff @(posedge ahb_clk) begin
    if (launch) begin
      request_word <= read_word;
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

  assign take = request_synced & ~acknowledge & ~settle & ~fetch;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      settle <= 1'b0;
      fetch <= 1'b0;
      acknowledge <= 1'b0;
      read_address <= '0;
    end else begin
      settle <= take;
      fetch <= settle;
      acknowledge <= fetch | (acknowledge & request_synced);
      if (take) begin
        read_address <= request_word;
      end
    end
  end

  tas_clock_gate u_holding_gate (
    .clk(core_clk),
    .enable(fetch),
    .scan_en(scan_en),
    .gated_clk(holding_clk)
  );

  // The holding register has no reset, so it stays stable through a core reset while the AHB side may be taking it.
  always_ff @(posedge holding_clk) begin
    holding <= read_data;
  end

endmodule
