// Output buffer: 256 beats in memory, a prefetch register at the macros and a three-beat output queue.
module tas_output_buffer
  import tas_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic scan_en,

  // FROM LIST ASSEMBLY
  input  logic write_valid,
  input  logic [63:0] write_data,
  output logic beat_read,                        // a beat left the memory

  // PHOTON PORT
  output logic [63:0] pho_data,
  output logic pho_valid,
  input  logic pho_ready,
  output logic pho_last,

  // EVENTS
  output logic evt_list_sent,
  output logic [1:0] evt_photons_sent
);

  localparam int ADDRESS_BITS = 8;
  localparam int QUEUE_DEPTH = 3;
  localparam int REMAINING_BITS = 7;             // photon beats left in the list, 0 to 64
  localparam int COUNT_FIELD_BITS = 8;

  // MEMORY
  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic read_enable;
  logic [63:0] read_data;

  tas_sram_2p_256x32 u_memory_low (
    .clk(core_clk),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_data[31:0]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[31:0])
  );

  tas_sram_2p_256x32 u_memory_high (
    .clk(core_clk),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_data[63:32]),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data[63:32])
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_address <= '0;
    end else if (write_valid) begin
      write_address <= write_address + 1'b1;
    end
  end

  // READ ISSUE
  // Up to four beats are between a read and the port: the read itself, the prefetch
  // register and three queue places. Four cover the loop from issue to send, so the
  // port can send a beat in every cycle.
  logic [ADDRESS_BITS:0] stored;                 // written and not yet read
  logic [2:0] outstanding;                       // read and not yet sent, 0 to 4
  logic issue;
  logic send;

  assign send = pho_valid & pho_ready;
  assign issue = (stored != '0) & (~outstanding[2] | send);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stored <= '0;
    end else if (write_valid & ~issue) begin
      stored <= stored + 1'b1;
    end else if (~write_valid & issue) begin
      stored <= stored - 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= '0;
    end else if (issue & ~send) begin
      outstanding <= outstanding + 3'd1;
    end else if (~issue & send) begin
      outstanding <= outstanding - 3'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= issue;
    end
  end

  // the address moves on after each read
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_address <= '0;
    end else if (read_enable) begin
      read_address <= read_address + 1'b1;
    end
  end

  assign beat_read = read_enable;

  // PREFETCH
  logic returned;
  logic prefetch_clk;
  logic prefetch_valid;
  logic [63:0] prefetch_word;
  logic move;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      returned <= 1'b0;
    end else begin
      returned <= read_enable;
    end
  end

  tas_clock_gate u_prefetch_gate (
    .clk(core_clk),
    .enable(returned),
    .scan_en(scan_en),
    .gated_clk(prefetch_clk)
  );

  always_ff @(posedge prefetch_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefetch_word <= '0;
    end else begin
      prefetch_word <= read_data;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prefetch_valid <= 1'b0;
    end else begin
      prefetch_valid <= returned | (prefetch_valid & ~move);
    end
  end

  // LIST FRAMING
  // pho_last is not stored: it follows from the photon count in each header.
  logic [REMAINING_BITS-1:0] remaining;
  logic list_odd;
  logic expect_header;
  logic [COUNT_FIELD_BITS-1:0] header_count;
  logic beat_last;
  logic beat_two;

  assign expect_header = remaining == '0;
  assign header_count = prefetch_word[39:32];
  assign beat_last = expect_header ? (header_count == '0) : (remaining == REMAINING_BITS'(1));
  assign beat_two = ~(beat_last & list_odd);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      remaining <= '0;
      list_odd <= 1'b0;
    end else if (move & expect_header) begin
      remaining <= REMAINING_BITS'(header_count[COUNT_FIELD_BITS-1:1]) + REMAINING_BITS'(header_count[0]);
      list_odd <= header_count[0];
    end else if (move) begin
      remaining <= remaining - 1'b1;
    end
  end

  // OUTPUT QUEUE
  typedef struct packed {
    logic header;
    logic last;
    logic two;                                   // a photon beat with two entries
    logic [63:0] word;
  } beat_t;

  logic [QUEUE_DEPTH-1:0] queue_valid;
  beat_t queue [QUEUE_DEPTH];
  beat_t arriving;
  logic [1:0] queue_count;
  logic [1:0] insert_place;
  logic [QUEUE_DEPTH-1:0] queue_enable;
  logic [QUEUE_DEPTH-1:0] queue_clk;

  assign arriving = '{header: expect_header, last: beat_last, two: beat_two, word: prefetch_word};

  always_comb begin
    queue_count = '0;
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      queue_count = queue_count + 2'(queue_valid[q]);
    end
  end

  assign move = prefetch_valid & ((queue_count != 2'(QUEUE_DEPTH)) | send);
  assign insert_place = queue_count - 2'(send);

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : gen_queue
    beat_t above;
    logic above_valid;
    logic insert_here;
    beat_t beat;

    if (q < QUEUE_DEPTH - 1) begin : gen_above
      assign above = queue[q+1];
      assign above_valid = queue_valid[q+1];
    end else begin : gen_top
      assign above = '0;
      assign above_valid = 1'b0;
    end

    assign insert_here = move & (insert_place == 2'(q));
    assign queue_enable[q] = send | insert_here;

    tas_clock_gate u_queue_gate (
      .clk(core_clk),
      .enable(queue_enable[q]),
      .scan_en(scan_en),
      .gated_clk(queue_clk[q])
    );

    always_ff @(posedge queue_clk[q] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        beat <= '0;
      end else if (insert_here) begin
        beat <= arriving;
      end else begin
        beat <= above;
      end
    end

    assign queue[q] = beat;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        queue_valid[q] <= 1'b0;
      end else if (insert_here) begin
        queue_valid[q] <= 1'b1;
      end else if (send) begin
        queue_valid[q] <= above_valid;
      end
    end
  end

  assign pho_valid = queue_valid[0];
  assign pho_data = queue[0].word;
  assign pho_last = queue[0].last;

  // EVENTS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evt_list_sent <= 1'b0;
      evt_photons_sent <= '0;
    end else begin
      evt_list_sent <= send & queue[0].header;
      evt_photons_sent <= (send & ~queue[0].header) ? (queue[0].two ? 2'd2 : 2'd1) : 2'd0;
    end
  end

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
      prefetch_free : assert (!(returned && prefetch_valid && !move));
    end
  end
`endif

endmodule
