// Carries the link configuration from the AHB side to the core as one bundle under a request/acknowledge handshake.
module tas_config_transfer
  import tas_pkg::*;
(
  // AHB SIDE
  input  logic ahb_clk,
  input  logic ahb_reset_n,
  input  logic core_running,                     // synchronized to ahb_clk
  input  logic config_written,
  input  logic [LINKS-1:0] link_enable,
  input  logic [15:0] link_timeout,
  output logic config_current,

  // CORE SIDE
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,
  output logic cfg_valid,
  output logic [LINKS-1:0] cfg_link_enable,
  output logic [15:0] cfg_link_timeout
);

  logic pending;                                 // the core may not hold the register values
  logic request;
  logic launch;
  logic [LINKS-1:0] bundle_enable;
  logic [15:0] bundle_timeout;
  logic acknowledge;
  logic acknowledge_synced;
  logic request_synced;
  logic take;
  logic config_clk;
  logic [1:0] out_of_reset;                      // two ahb_clk edges since ahb_reset_n rose

  // AHB SIDE
  // A request cut short by an AHB reset may still be taken by the core within two core_clk
  // cycles of the reset's fall, so nothing launches, and the bundle never loads, until two
  // ahb_clk edges after the reset and with no handshake in flight.
  always_ff @(posedge ahb_clk or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      out_of_reset <= '0;
    end else begin
      out_of_reset <= {out_of_reset[0], 1'b1};
    end
  end

  assign launch = out_of_reset[1] & pending & core_running & ~request & ~acknowledge_synced;
  assign config_current = ~pending & ~request;

  // Pending is set out of reset, by a write and while the core is in reset, so that a
  // reset of either side ends with the whole configuration sent again.
  always_ff @(posedge ahb_clk or negedge ahb_reset_n) begin
    if (!ahb_reset_n) begin
      pending <= 1'b1;
      request <= 1'b0;
    end else begin
      pending <= config_written | ~core_running | (pending & ~launch);
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_synced) begin
        request <= 1'b0;
      end
    end
  end

  // BUNDLE
  // No reset: it loads only on a launch, so it holds from launch to acknowledge and through an AHB reset.
  always_ff @(posedge ahb_clk) begin
    if (launch) begin
      bundle_enable <= link_enable;
      bundle_timeout <= link_timeout;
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
  // Reset with the core, so that its first sample comes after a core reset. The request only falls on an
  // acknowledge seen before the core reset began, so within 40 ns of its start, and the shortest core reset
  // (eight cycles, 53.28 ns at 6.66 ns) ends later. The core therefore never takes a request that is already falling.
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
      cfg_valid <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      cfg_valid <= cfg_valid | take;
    end
  end

  tas_clock_gate u_config_gate (
    .clk(core_clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_link_enable <= LINK_ENABLE_RESET;
      cfg_link_timeout <= LINK_TIMEOUT_RESET;
    end else begin
      cfg_link_enable <= bundle_enable;
      cfg_link_timeout <= bundle_timeout;
    end
  end

endmodule
