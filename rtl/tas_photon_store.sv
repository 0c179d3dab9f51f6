// Photon store: 16 slots of 32 photons in two SRAMs, with counts and list reads.
module tas_photon_store
  import tas_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // ITEM FROM THE MATCHER
  input  logic item_valid,
  input  logic [HIT_BITS-1:0] item_data,
  input  logic item_marker,
  input  logic item_match,
  input  logic [SLOT_BITS-1:0] item_slot,

  // WINDOW WRITE
  input  logic clear_valid,
  input  logic [SLOT_BITS-1:0] clear_slot,

  // LIST READS, FROM THE SECTOR PORTS
  input  logic rd_valid,
  input  logic [SLOT_BITS-1:0] rd_slot,
  input  logic [3:0] rd_beat,
  output logic [2*HIT_BITS-1:0] rd_data,
  output logic rd_data_valid,

  // COUNTS
  output logic [COUNT_BITS-1:0] slot_count [SLOTS],
  output logic [SLOTS-1:0] slot_overflow,

  // EVENTS
  output logic evt_assigned,
  output logic evt_unassigned,
  output logic evt_overflow,
  output logic evt_marker,
  output logic [HIT_BITS-1:0] leave_data         // item that last left the store stage
);

  // STORE DECISION
  logic [COUNT_BITS-1:0] count;
  logic full;
  logic is_photon;
  logic store;
  logic drop;

  assign count = slot_count[item_slot];
  assign full = count[COUNT_BITS-1];
  assign is_photon = item_valid & ~item_marker & item_match;
  assign store = is_photon & ~full;
  assign drop = is_photon & full;

  // COUNTS AND OVERFLOW FLAGS
  // A window write clears its slot, and no item of the slot's previous list can still be in
  // flight then, since the slot was read out after every sector closed it. Each slot's gate
  // is its only hold, opened by a clear or by a photon of the slot.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic clear_here;
    logic photon_here;
    logic slot_clk;

    assign clear_here = clear_valid && clear_slot == SLOT_BITS'(s);
    assign photon_here = is_photon && item_slot == SLOT_BITS'(s);

    tas_clock_gate u_slot_gate (
      .clk(clk),
      .enable(clear_here | photon_here | ~rst_n),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        slot_count[s] <= '0;
        slot_overflow[s] <= 1'b0;
      end else if (clear_here) begin
        slot_count[s] <= '0;
        slot_overflow[s] <= 1'b0;
      end else begin
        slot_count[s] <= slot_count[s] + {{(COUNT_BITS-1){1'b0}}, ~slot_count[s][COUNT_BITS-1]};
        slot_overflow[s] <= slot_overflow[s] | slot_count[s][COUNT_BITS-1];
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_assigned <= 1'b0;
      evt_unassigned <= 1'b0;
      evt_overflow <= 1'b0;
      evt_marker <= 1'b0;
    end else begin
      evt_assigned <= store;
      evt_unassigned <= item_valid & ~item_marker & ~item_match;
      evt_overflow <= drop;
      evt_marker <= item_valid & item_marker;
    end
  end

  // WRITE REGISTERS
  // Photon i of slot s is at address {s, i[4:1]} of SRAM i[0].
  logic [1:0] write_enable;
  logic [7:0] write_address;
  logic [HIT_BITS-1:0] write_data;
  logic write_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable[0] <= store & ~count[0];
      write_enable[1] <= store & count[0];
    end
  end

  tas_clock_gate u_write_gate (
    .clk(clk),
    .enable(item_valid),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_address <= {item_slot, count[4:1]};
    write_data <= item_data;
  end

  assign leave_data = write_data;

  // READ REGISTERS
  logic read_enable;
  logic [7:0] read_address;
  logic read_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      read_done <= 1'b0;
      rd_data_valid <= 1'b0;
    end else begin
      read_enable <= rd_valid;
      read_done <= read_enable;
      rd_data_valid <= read_done;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= {rd_slot, rd_beat};
  end

  // MEMORIES
  logic [HIT_BITS-1:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_sram
    tas_sram_2p_256x32 u_sram (
      .clk(clk),
      .write_enable(write_enable[m]),
      .write_address(write_address),
      .write_data(write_data),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_data[m])
    );
  end

  // READ DATA
  // The macro's read data go straight into these flops, with no logic in between.
  logic read_clk;

  tas_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= {read_data[1], read_data[0]};
  end

endmodule
