// Four-bank track buffer, written round-robin and read ahead in order into one register per bank.
module tas_track_buffer
  import tas_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // WRITE
  input  logic write_valid,
  input  logic [63:0] write_data,

  // HEAD
  input  logic pop,
  output logic head_valid,
  output logic [63:0] head_track,
  output logic second_valid,
  output logic [TIME_BITS-1:0] second_start
);

  localparam int ADDRESS_BITS = 8;
  localparam int POINTER_BITS = 10;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0] unread;                 // written, no read issued yet
  logic [2:0] ahead;                             // read issued and not yet popped, 0 to 4
  logic issue;
  logic [TRACK_BANKS-1:0] write_enable;
  logic [TRACK_BANKS-1:0] read_enable;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [TRACK_BANKS-1:0] load;
  logic [TRACK_BANKS-1:0] bank_clk;
  logic [TRACK_BANKS-1:0] held;                  // bank register holds a track not yet popped
  logic [TRACK_BANKS-1:0] head_bank;             // one-hot
  logic [TRACK_BANKS-1:0] second_bank;
  logic [63:0] bank_read [TRACK_BANKS];
  logic [63:0] bank_track [TRACK_BANKS];

  // WRITE SIDE
  always_comb begin
    for (int b = 0; b < TRACK_BANKS; b++) begin
      write_enable[b] = write_valid & (write_pointer[1:0] == 2'(b));
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
    end else if (write_valid) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // READ AHEAD
  // A read is issued while fewer than four tracks are between issue and pop, so the
  // bank register that the read lands in has always been popped.
  assign issue = (unread != '0) & ~ahead[2];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      unread <= '0;
    end else if (write_valid & ~issue) begin
      unread <= unread + 1'b1;
    end else if (~write_valid & issue) begin
      unread <= unread - 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ahead <= '0;
    end else if (issue & ~pop) begin
      ahead <= ahead + 3'd1;
    end else if (~issue & pop) begin
      ahead <= ahead - 3'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pointer <= '0;
      read_address <= '0;
      read_enable <= '0;
      load <= '0;
    end else begin
      load <= read_enable;
      read_enable <= '0;
      if (issue) begin
        read_pointer <= read_pointer + 1'b1;
        read_address <= read_pointer[POINTER_BITS-1:2];
        read_enable[read_pointer[1:0]] <= 1'b1;
      end
    end
  end

  // BANKS
  for (genvar b = 0; b < TRACK_BANKS; b++) begin : gen_bank
    logic [63:0] track;

    tas_sram_2p_256x64 u_memory (
      .clk(core_clk),
      .write_enable(write_enable[b]),
      .write_address(write_pointer[POINTER_BITS-1:2]),
      .write_data(write_data),
      .read_enable(read_enable[b]),
      .read_address(read_address),
      .read_data(bank_read[b])
    );

    tas_clock_gate u_gate (
      .clk(core_clk),
      .enable(load[b]),
      .scan_en(scan_en),
      .gated_clk(bank_clk[b])
    );

    always_ff @(posedge bank_clk[b] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        track <= '0;
      end else begin
        track <= bank_read[b];
      end
    end

    assign bank_track[b] = track;
  end

  // HEAD
  // The head waits in the data register of its bank, so a release goes through the bank
  // select into the broadcast registers and keeps the read-to-table bound of five cycles.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      held <= '0;
      head_bank <= 4'b0001;
    end else begin
      held <= (held | load) & ~(head_bank & {TRACK_BANKS{pop}});
      if (pop) begin
        head_bank <= {head_bank[TRACK_BANKS-2:0], head_bank[TRACK_BANKS-1]};
      end
    end
  end

  assign second_bank = {head_bank[TRACK_BANKS-2:0], head_bank[TRACK_BANKS-1]};

  always_comb begin
    head_track = '0;
    second_start = '0;
    for (int b = 0; b < TRACK_BANKS; b++) begin
      head_track = head_track | (bank_track[b] & {64{head_bank[b]}});
      second_start = second_start | (bank_track[b][39:20] & {TIME_BITS{second_bank[b]}});
    end
  end

  assign head_valid = |(held & head_bank);
  assign second_valid = |(held & second_bank);

`ifndef SYNTHESIS
  // CHECKS
  // armed by the first reset, as a simulation may start from any state
  bit checks_armed;

  initial begin
    checks_armed = 1'b0;
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always @(posedge core_clk or negedge core_rst_n) begin
    if (core_rst_n && checks_armed) begin
      bank_free_at_load : assert (!(|(load & held)));
      pop_of_head : assert (!(pop && !head_valid));
    end
  end
`endif

endmodule
